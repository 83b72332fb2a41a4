source $::env(RULES)
set source_odb $::env(SOURCE_ODB)
set out_dir build/checks/rules
file mkdir $out_dir

read_db $source_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# A routed net loses its own wire first, since a net holds one wire.
proc draw {net points} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach {kind value} $points {
    switch $kind {
      layer { $encoder newPath [[[ord::get_db] getTech] findLayer $value] ROUTED }
      point { $encoder addPoint {*}$value }
      via { $encoder addTechVia [[[ord::get_db] getTech] findVia $value] }
      rect { $encoder addRect {*}$value }
    }
  }
  $encoder end
  return $wire
}

# SIGNAL WIRE ON A RESERVED TRACK
# A Metal4 stub, a via and a Metal5 run along the reserved track nearest the middle of the core, and a
# router patch on the next reserved track up.
set period [expr {round($rule(reserved_pitch) * $rule(reserved_every) * $dbu)}]
set origin [expr {round($rule(reserved_offset) * $dbu)}]
set track_y [expr {$origin + (($centre_y - $origin) / $period) * $period}]
set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} {
    set victim $net
    break
  }
}
set wire [draw $victim [list layer Metal4 point [list $centre_x [expr {$track_y - 2000}]] point [list $centre_x $track_y] \
  via Via4_YX point [list [expr {$centre_x + 20000}] $track_y] \
  layer Metal5 point [list [expr {$centre_x + 20000}] [expr {$track_y + $period}]] rect {-200 -100 200 100}]]
write_db $out_dir/bad_track.odb
odb::dbWire_destroy $wire
puts "bad_track.odb: net [$victim getName] on Metal5 at y [expr {double($track_y) / $dbu}] um"

# TWO PADDED CELLS ABUTTED
# The second listed cell of the row is moved against the right edge of the first.
set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $rule(padded_masters)} {
    lappend padded $inst
    if {[llength $padded] == 2} {
      break
    }
  }
}
lassign $padded first second
set saved [list [$second getOrient] {*}[$second getLocation]]
set box [$first getBBox]
$second setOrient [$first getOrient]
$second setLocation [$box xMax] [$box yMin]
set moved [$second getBBox]
$second setLocation [expr {2 * [$box xMax] - [$moved xMin]}] [expr {2 * [$box yMin] - [$moved yMin]}]
write_db $out_dir/bad_padding.odb
$second setOrient [lindex $saved 0]
$second setLocation [lindex $saved 1] [lindex $saved 2]
puts "bad_padding.odb: [$second getName] abuts [$first getName]"

# LEAF NET THAT ALSO DRIVES A BUFFER
# A new clock buffer beside the driver of a routed leaf net takes its input from that net, which then
# drives a buffer level and still has its wire on the signal layers.
proc clock_stage_master {name} {
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_slgcp_* $name]}]
}
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set loads 0
  set stages 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      incr stages [clock_stage_master [[[$iterm getInst] getMaster] getName]]
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads >= 4 && $stages == 0 && $driver ne ""} {
    set leaf $net
    break
  }
}
set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] bad_mixed_buffer]
$extra setLocation {*}[$driver getLocation]
$extra setPlacementStatus PLACED
[$extra findITerm A] connect $leaf
write_db $out_dir/bad_mixed.odb
odb::dbInst_destroy $extra
puts "bad_mixed.odb: bad_mixed_buffer fed from leaf net [$leaf getName] beside [$driver getName]"

# CLOCK ROOT ON METAL2
set root [[$block findBTerm core_clk] getNet]
draw $root [list layer Metal2 point [list $centre_x $centre_y] point [list $centre_x [expr {$centre_y + 10000}]] rect {-300 -300 300 300}]
write_db $out_dir/bad_trunk.odb
puts "bad_trunk.odb: [$root getName] with 10 um of Metal2 and a Metal2 patch"
