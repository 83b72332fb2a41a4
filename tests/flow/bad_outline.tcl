read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# BAD INPUT
# The core and die grow by one row, as a floorplan sized again from a larger netlist would. The
# floorplan check must fail on the copy.
set core [$block getCoreArea]
set die [$block getDieArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row}]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
puts "core grown to [$block getCoreArea]"
write_db $::env(BAD_ODB)
