set out_dir [expr {[info exists ::env(RULES_OUT)] ? $::env(RULES_OUT) : "build/checks/rules"}]
file mkdir $out_dir
set report [open $out_dir/report.txt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc verdict {ok text} {
  global report
  set line "check-rules: [expr {$ok ? "PASS" : "FAIL"}] $text"
  puts $line
  puts $report $line
  close $report
  exit [expr {$ok ? 0 : 1}]
}

# INPUTS
# The routed database is judged. Another database may be named for a bad input, and it must be
# routed too.
set odb [expr {[info exists ::env(RULES_ODB)] ? $::env(RULES_ODB) : "build/pnr/6_final.odb"}]
set rules_file [expr {[info exists ::env(RULES)] ? $::env(RULES) : "build/rules/rules.tcl"}]
foreach file [list $odb $rules_file design.json] {
  if {![file exists $file]} {
    verdict 0 "missing input $file"
  }
}
source $rules_file
foreach key {padded_masters padding_sites reserved_layer reserved_pitch reserved_offset reserved_every
             reserved_wire_width clock_trunk_layers} {
  if {![info exists rule($key)]} {
    verdict 0 "$rules_file sets no rule($key)"
  }
}

set handle [open design.json]
set clock_ports {}
foreach {match port} [regexp -all -inline {"port":\s*"(\w+)",\s*"period_ns"} [read $handle]] {
  lappend clock_ports $port
}
close $handle
if {[llength $clock_ports] == 0} {
  verdict 0 "design.json names no clock port"
}

read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
note "database $odb, rules $rules_file"

# The database counts as routed when most signal nets carry wire.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
}
set routed [expr {$routed_nets > $signal_nets / 2}]
note "$routed_nets of $signal_nets signal nets carry routed wires"
if {!$routed} {
  verdict 0 "$odb is not routed, and the rules are judged on the routed database"
}

# ROUTER PATCHES
# The wire iterator skips the RECT patches of a routed net, so they are read back from a DEF.
set patches {}
if {$routed_nets > 0} {
  write_def $out_dir/wires.def
  set lines [split [exec python3 tests/signoff/def_patches.py $out_dir/wires.def $dbu] \n]
  if {![regexp {^patches (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
    verdict 0 "the patches of $out_dir/wires.def could not be read"
  }
  set patches [lrange $lines 0 end-1]
  note "router patches: $count"
}

# WIRE SHAPES
# Calls body once for each shape of a net's routed wire, with layer, box and whether it is a via.
# A via is split into its own boxes, placed at the via's point.
proc wire_shapes {wire body} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        uplevel 1 [list set shape_layer [$shape getTechLayer]]
        uplevel 1 [list set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        uplevel 1 [list set shape_via 0]
        uplevel 1 $body
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      set x [$point getX]
      set y [$point getY]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        uplevel 1 [list set shape_layer $layer]
        uplevel 1 [list set shape_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        uplevel 1 [list set shape_via 1]
        uplevel 1 $body
      }
    }
  }
}

# CLOCK NETWORK
# Nets are followed from the clock ports through buffers, inverters and clock gates. A net that
# drives only register or macro clock pins is a leaf net, unless it is a root net or the output of a
# root gate. Every other net of the network is a trunk net, a net that drives a further buffer or
# gate besides clock pins among them.
set root_gate_pattern {u_cg_*}
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

set trunk {}
set leaf_count 0
set mixed_count 0
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "clock port $port is missing or unconnected in $odb"
  }
  lappend queue [list [$bterm getNet] root]
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net kind
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set drives_sink 0
  set drives_stage 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # An antenna diode on a trunk loads it but is no sink.
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set outputs [signal_pins $inst out]
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL" && $pin eq "CLK"} {
      set next_kind [expr {[string match $root_gate_pattern [plain_name [$inst getName]]] ? "root gate" : "gate"}]
      if {[$gate_output getNet] ne "NULL"} {
        lappend queue [list [$gate_output getNet] $next_kind]
      }
      set drives_stage 1
    } elseif {[llength [signal_pins $inst in]] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
      if {[[lindex $outputs 0] getNet] ne "NULL"} {
        lappend queue [list [[lindex $outputs 0] getNet] buffer]
      }
      set drives_stage 1
    } else {
      set drives_sink 1
    }
  }
  if {$kind in {root "root gate"} || !$drives_sink || $drives_stage} {
    lappend trunk [list $net $kind]
    if {$drives_sink && $drives_stage} {
      incr mixed_count
    }
  } else {
    incr leaf_count
  }
}
note "clock network: [dict size $seen] nets, [llength $trunk] trunk nets ($mixed_count of them also drive clock pins), $leaf_count leaf nets"

# TRUNK LAYERS
# Cell pins are on Metal1, so a trunk reaches each of its cell pins through a via stack. The landing
# shapes of that stack on the layers below the trunk layers lie within access_margin of the pin, and
# they are counted apart as pin access. Every other shape off the trunk layers is a violation. The
# router lays the minimum-area patch of a landing pad to one side of the via, 0.57 um from its
# centre, and the via may sit at the edge of the pin, so the margin is 0.57 um.
set access_margin [expr {round(0.57 * $dbu)}]
proc access_boxes {net} {
  global access_margin
  set boxes {}
  foreach iterm [$net getITerms] {
    set rect [$iterm getBBox]
    lappend boxes [list [expr {[$rect xMin] - $access_margin}] [expr {[$rect yMin] - $access_margin}] \
      [expr {[$rect xMax] + $access_margin}] [expr {[$rect yMax] + $access_margin}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
          [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
      }
    }
  }
  return $boxes
}
proc pin_access {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

set trunk_violations {}
set access_shapes 0
array set trunk_length {}
set unrouted_trunks {}
set trunk_access {}
foreach item $trunk {
  lassign $item net kind
  set boxes [access_boxes $net]
  dict set trunk_access [plain_name [$net getName]] $boxes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted_trunks [$net getName]
    continue
  }
  wire_shapes $wire {
    if {!$shape_via} {
      lassign $shape_box x0 y0 x1 y1
      set long [expr {max($x1 - $x0, $y1 - $y0)}]
      set short [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [um [expr {$long - $short}]]
      set name [$shape_layer getName]
      set trunk_length($name) [expr {[info exists trunk_length($name)] ? $trunk_length($name) + $length : $length}]
      if {$name ni $rule(clock_trunk_layers)} {
        if {[pin_access $boxes $x0 $y0 $x1 $y1]} {
          incr access_shapes
        } else {
          lappend trunk_violations [format "trunk %s (%s): %.3f um on %s at (%.3f %.3f) (%.3f %.3f)" \
            [$net getName] $kind $length $name [um $x0] [um $y0] [um $x1] [um $y1]]
        }
      }
    }
  }
}
set trunk_names {}
foreach item $trunk {
  dict set trunk_names [plain_name [[lindex $item 0] getName]] [lindex $item 1]
}
foreach patch $patches {
  lassign $patch name layer x0 y0 x1 y1
  if {[dict exists $trunk_names $name] && $layer ni $rule(clock_trunk_layers)} {
    if {[pin_access [dict get $trunk_access $name] $x0 $y0 $x1 $y1]} {
      incr access_shapes
    } else {
      lappend trunk_violations [format "trunk %s (%s): patch on %s at (%.3f %.3f) (%.3f %.3f)" \
        $name [dict get $trunk_names $name] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
}
note "clock trunks: $access_shapes pin access shapes below the trunk layers, within [um $access_margin] um of their pins"
foreach layer [lsort [array names trunk_length]] {
  note [format "clock trunks on %-10s %12.1f um" $layer $trunk_length($layer)]
}
foreach name $unrouted_trunks {
  lappend trunk_violations "trunk $name has no routed wire"
}
note "clock trunk violations: [llength $trunk_violations]"

# PADDING
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
if {$site_width == 0} {
  verdict 0 "$odb has no rows"
}
set margin [expr {$rule(padding_sites) * $site_width}]
array unset rows
set macros {}
set padded_count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set padded [expr {[$master getName] in $rule(padded_masters)}]
  incr padded_count $padded
  set filler [expr {[$master getType] eq "CORE_SPACER"}]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] $padded $filler $inst]
}

set padding_violations {}
set padding_lines {}
set tightest ""
foreach y [array names rows] {
  set cells [lsort -integer -index 0 $rows($y)]
  set count [llength $cells]
  # Right edge of the logic cells so far, and left edge of the next logic cell, for each cell
  set left_edge {}
  set reach -1000000000
  foreach cell $cells {
    lappend left_edge $reach
    lassign $cell x0 x1 padded filler
    if {!$filler} {
      set reach [expr {max($reach, $x1)}]
    }
  }
  set next_start {}
  set start 1000000000
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set next_start [linsert $next_start 0 $start]
    lassign [lindex $cells $i] x0 x1 padded filler
    if {!$filler} {
      set start [expr {min($start, $x0)}]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 padded filler inst
    if {!$padded} {
      continue
    }
    set left_gap [expr {$x0 - [lindex $left_edge $i]}]
    set right_gap [expr {[lindex $next_start $i] - $x1}]
    lappend padding_lines [format "padding %s (%s) at (%.3f %.3f): left %.3f um, right %.3f um" [plain_name [$inst getName]] \
      [[$inst getMaster] getName] [um $x0] [um $y] [um [expr {min($left_gap, 1000000)}]] [um [expr {min($right_gap, 1000000)}]]]
    foreach side {left right} gap [list $left_gap $right_gap] {
      if {$gap < $margin} {
        lappend padding_violations [format "%s (%s) at (%.3f %.3f): %.3f um to the next cell on its %s, padding %.3f um" \
          [plain_name [$inst getName]] [[$inst getMaster] getName] [um $x0] [um $y] [um $gap] $side [um $margin]]
      }
      if {$tightest eq "" || $gap < $tightest} {
        set tightest $gap
      }
    }
  }
}

# A macro beside a padded cell counts as a neighbour too.
foreach macro $macros {
  set macro_box [$macro getBBox]
  foreach y [array names rows] {
    if {$y >= [$macro_box yMax] || $y + $row_height <= [$macro_box yMin]} {
      continue
    }
    foreach cell $rows($y) {
      lassign $cell x0 x1 padded filler inst
      if {$padded && $x0 < [$macro_box xMax] + $margin && $x1 > [$macro_box xMin] - $margin} {
        lappend padding_violations [format "%s at (%.3f %.3f) is within one site of macro %s" \
          [plain_name [$inst getName]] [um $x0] [um $y] [plain_name [$macro getName]]]
      }
    }
  }
}
note [format "padding: %d listed cells, %d violations, closest neighbour %s um" $padded_count \
  [llength $padding_violations] [expr {$tightest eq "" ? "none" : [format %.3f [um $tightest]]}]]

# RESERVED METAL5 TRACKS
set reserved_layer [$tech findLayer $rule(reserved_layer)]
set period [expr {round($rule(reserved_pitch) * $rule(reserved_every) * $dbu)}]
set origin [expr {round($rule(reserved_offset) * $dbu)}]
set half_wire [expr {round($rule(reserved_wire_width) * $dbu) / 2}]
set die [$block getDieArea]

# Returns the reserved track that a Metal5 box comes too close to, or an empty string. The box must
# keep the spacing of its own width and run length from a minimum-width wire on the track.
proc reserved_conflict {x0 y0 x1 y1} {
  global reserved_layer period origin half_wire die
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set spacing [$reserved_layer getSpacing [expr {max($width, 2 * $half_wire)}] [expr {$x1 - $x0}]]
  set reach [expr {$half_wire + $spacing}]
  set track [expr {int(floor(double($y0 - $reach - $origin) / $period)) + 1}]
  for {set y [expr {$origin + $track * $period}]} {$y - $reach < $y1} {incr y $period} {
    if {$y >= [$die yMin] && $y <= [$die yMax]} {
      return [list $y $spacing]
    }
  }
  return ""
}

set track_violations {}
set checked 0
proc judge {kind owner x0 y0 x1 y1} {
  global track_violations checked
  incr checked
  set conflict [reserved_conflict $x0 $y0 $x1 $y1]
  if {$conflict ne ""} {
    lassign $conflict y spacing
    lappend track_violations [format "%s %s: Metal5 (%.3f %.3f) (%.3f %.3f) within %.3f um of the reserved track at y %.3f" \
      $kind $owner [um $x0] [um $y0] [um $x1] [um $y1] [um $spacing] [um $y]]
  }
}

foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    wire_shapes [$net getWire] {
      if {$shape_layer eq $reserved_layer} {
        judge [expr {$shape_via ? "via of" : "wire of"}] [$net getName] {*}$shape_box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $reserved_layer} {
          judge "special wire of" [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $reserved_layer} {
          judge "special via of" [$net getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
    }
  }
}

foreach patch $patches {
  lassign $patch name layer x0 y0 x1 y1
  if {$layer eq [$reserved_layer getName]} {
    judge "patch of" $name $x0 $y0 $x1 $y1
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $reserved_layer} {
        judge "pin" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# The reservation is a minimum-width obstruction centred on each reserved track across the die.
set reservations 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved_layer} {
    continue
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] - [$box yMin] == 2 * $half_wire && ($centre - $origin) % $period == 0 &&
      [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    incr reservations
    continue
  }
  judge "obstruction" "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Pins and obstructions of the placed masters, by the instance's transform
set master_boxes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $reserved_layer} {
        dict lappend master_boxes [$master getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $master_boxes $name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [dict get $master_boxes $name] {
    set rect [odb::Rect {*}$box]
    $transform apply $rect
    judge "cell shape of" [plain_name [$inst getName]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
note "masters with Metal5 shapes: [expr {[dict size $master_boxes] ? [dict keys $master_boxes] : "none"}]"

set expected_tracks [expr {([$die yMax] - $origin) / $period + 1}]
if {$reservations < $expected_tracks} {
  lappend track_violations "only $reservations of $expected_tracks reserved tracks carry their reservation"
}
note "reserved tracks: $reservations reserved, $checked Metal5 shapes checked, [llength $track_violations] violations"

# VERDICT
# Every listed cell's free space to its neighbours goes into the report, and 1000 um stands for a row end.
foreach line [lsort $padding_lines] {
  puts $report $line
}
set violations [concat $trunk_violations $padding_violations $track_violations]
foreach violation $violations {
  puts $report "VIOLATION $violation"
}
foreach violation [lrange $violations 0 19] {
  puts "VIOLATION $violation"
}
set total [llength $violations]
verdict [expr {$total == 0}] [format "%d violations (trunk %d, padding %d, reserved tracks %d) on routed %s" \
  $total [llength $trunk_violations] [llength $padding_violations] [llength $track_violations] $odb]
