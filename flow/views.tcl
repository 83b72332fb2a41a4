source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
set_thread_count $::env(THREADS)

# Each session loads one corner, because with both loaded the fast model takes the slow corner's clock to output.
set corner $::env(CORNER)
set flow(corners) [dict filter $flow(corners) key $corner]
source flow/corners.tcl
read_db $::env(PNR_DIR)/6_final.odb
read_spef -corner $corner $::env(PNR_DIR)/6_final_$corner.spef
set out $::env(VIEWS_DIR)

# FUNCTIONAL CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the model is written without set_driving_cell.
set original [open constraints/fdmd_func.sdc]
set lines [split [read $original] \n]
close $original
set stripped [file tempfile stripped_path fdmd_func.sdc]
puts $stripped [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stripped
set ::clock_tree_built 1
read_sdc $stripped_path
file delete $stripped_path

# TIMING MODEL
write_timing_model -library_name $flow(top)_$corner -cell_name $flow(top) $out/$flow(top)_$corner.lib

# ABSTRACT AND NETLISTS
# They do not depend on the corner, so the slow session alone writes them.
if {$corner eq "slow"} {
  # The netlist for LVS keeps the fill cells and the supply connections of every instance.
  write_verilog -remove_cells $flow(fill_cells) $out/$flow(top).v
  write_verilog -include_pwr_gnd $out/$flow(top)_pwr.v

  # The reserved-track obstructions are deleted in this session only, because write_abstract_lef
  # would merge them with our own Metal5 into one obstruction over the whole block.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m5 [[[ord::get_db] getTech] findLayer $rule(reserved_layer)]
  set half_width [expr {[dbu $rule(reserved_wire_width)] / 2}]
  set tracks [reserved_tracks $block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m5 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax] &&
        [$box yMax] - [$box yMin] == 2 * $half_width && [$box yMin] + $half_width in $tracks} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $tracks]} {
    error "views: $removed reserved-track obstructions for [llength $tracks] reserved tracks"
  }

  set raw [file tempfile raw_path $flow(top).lef]
  close $raw
  write_abstract_lef $raw_path

  # The bloated obstructions still merge our Metal5 shapes across the reserved tracks. A band of half
  # a minimum-width wire plus its spacing is cut out around every track. This removes no real metal,
  # because every Metal5 shape keeps at least that spacing from a minimum-width wire on the track.
  # The pieces left are read at the minimum width (DESIGNRULEWIDTH), so the band is enough for a
  # router that applies the spacing of each obstruction's width.
  set spacing [um [$m5 getSpacing [dbu $rule(reserved_wire_width)] [$die dx]]]
  exec python3 flow/lef_reserved.py $raw_path $out/$flow(top).lef --layer $rule(reserved_layer) \
    --offset $rule(reserved_offset) --period [expr {$rule(reserved_pitch) * $rule(reserved_every)}] \
    --half-band [expr {$rule(reserved_wire_width) / 2 + $spacing}] --rule-width $rule(reserved_wire_width) \
    >@ stdout 2>@ stderr
  file delete $raw_path
}
