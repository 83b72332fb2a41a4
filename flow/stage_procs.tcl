# Walks the clock network from the clock ports through buffers, inverters and clock gates. A net
# that reaches only register or SRAM clock pins is a leaf net. Every other net of the tree is a
# trunk, a net that also drives a clock stage among them. An antenna diode loads a net but does not
# make it a leaf.
proc clock_tree_nets {block} {
  global flow
  set kinds [dict create]
  set queue {}
  foreach port $flow(clock_ports) {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $kinds $net]} {
      continue
    }
    set sinks 0
    set stages 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[$master getName] eq $flow(clock_gate_master) && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
        incr stages
      } elseif {[single_stage $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin getIoType] eq "OUTPUT"} {
            lappend queue [$pin getNet]
          }
        }
        incr stages
      } else {
        incr sinks
      }
    }
    dict set kinds $net [expr {$sinks && !$stages ? "leaf" : "trunk"}]
  }
  return $kinds
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer, inverter or delay cell: one signal input, one output, no state.
proc single_stage {master} {
  if {![$master isCore]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Rising clock arrival at a pin for one corner, midway between early and late, in ns.
proc pin_arrival {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Propagated arrival of the rising clock at every register and SRAM clock pin, for each corner and
# clock, midway between its early and late arrival: {corner {clock {pin ns}}}.
proc clock_arrivals {} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        dict lappend times [list $corner $clock $name] [expr {[$path arrival] * 1e9}]
      }
      $paths finish
    }
  }
  set arrivals [dict create]
  dict for {key values} $times {
    dict set arrivals {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrivals
}

# Register and SRAM clock pins below a clock net, through buffers and clock gates.
proc tree_sinks {net} {
  global flow
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $flow(clock_gate_master)} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[single_stage [$inst getMaster]]} {
        foreach pin [$inst getITerms] {
          if {[$pin getIoType] eq "OUTPUT"} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc pin_inst {pin} {
  return [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}

proc mean_of {arrivals pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get $arrivals $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Mean arrival at the registers of a clock, SRAM clock pins left out.
proc mean_register_arrival {clock corner} {
  set times {}
  dict for {pin time} [dict get [clock_arrivals] $corner $clock] {
    if {![[[pin_inst $pin] getMaster] isBlock]} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Worst slack by corner, failing endpoints, and the spread of clock arrivals by clock and corner,
# with each SRAM clock pin against the mean arrival at the registers of its clock.
proc report_stage {stage} {
  global flow
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set lines {}
  lappend lines [format "%-8s %10s %10s %10s %10s" corner setup_ns setup_tns hold_ns hold_tns]
  foreach corner [dict keys $flow(corners)] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  lappend lines "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

  # Hold of the shift paths, which the functional mode turns off by holding scan_en at 0
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set shift {}
  foreach corner [dict keys $flow(corners)] {
    lappend shift [format "%s %.3f ns" $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9}]]
  }
  lappend lines "hold with scan_en free: [join $shift {, }], [sta::endpoint_violation_count min] failing endpoints"
  set_case_analysis 0 $scan_enable
  lappend lines ""
  lappend lines [format "%-8s %-8s %7s %9s %9s %9s %9s %9s" corner clock pins mean_ns reg_min reg_max skew_ns sram_skew]
  dict for {corner clocks} [clock_arrivals] {
    dict for {clock pins} $clocks {
      set registers {}
      set srams {}
      dict for {pin time} $pins {
        if {[string range $pin 0 [expr {[string last / $pin] - 1}]] in $macros} {
          dict set srams $pin $time
        } else {
          lappend registers $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set low [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set all [concat $registers [dict values $srams]]
      lappend lines [format "%-8s %-8s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $corner $clock [llength $all] $mean $low $high \
        [expr {$high - $low}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      dict for {pin time} $srams {
        lappend lines [format "         %-48s %+7.3f ns from the mean" $pin [expr {$time - $mean}]]
      }
    }
  }
  set fh [open $::env(PNR_DIR)/reports/${stage}_summary.rpt w]
  puts $fh [join $lines \n]
  close $fh
  puts [join $lines \n]
}

# Routed wire length of a set of nets on each layer, in um.
proc wire_length_by_layer {nets} {
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last ""
    set layer ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$last ne ""} {
          dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }
    }
  }
  return [dict map {layer length} $lengths {um $length}]
}

# Trunk wire length by layer, and every trunk net with wire off the trunk layers.
proc report_trunk_layers {nets file} {
  global rule
  set fh [open $file w]
  puts $fh "trunk nets: [llength $nets]"
  dict for {layer length} [wire_length_by_layer $nets] {
    puts $fh [format "%-10s %12.1f um" $layer $length]
  }
  set strays 0
  foreach net $nets {
    dict for {layer length} [wire_length_by_layer [list $net]] {
      if {$layer ni $rule(clock_trunk_layers) && $length > 0} {
        puts $fh [format "off the trunk layers: %s %s %.2f um" [$net getName] $layer $length]
        incr strays
      }
    }
  }
  close $fh
  puts "route: $strays trunk nets with wire off [join $rule(clock_trunk_layers) { and }], see $file"
}

# Whether both L-shaped paths between two points run upright across an SRAM. Metal4 is blocked over
# the macros and Metal5 runs across them, so only the upright legs count. An SRAM whose clock pin is
# one of the two points does not block its own pin.
proc upright_blocked {x0 y0 x1 y1 boxes} {
  foreach x [list $x1 $x0] {
    set crossed 0
    foreach box $boxes {
      lassign $box left bottom right top
      if {($x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top) ||
          ($x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top)} {
        continue
      }
      if {$x > $left && $x < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
        set crossed 1
      }
    }
    if {!$crossed} {
      return 0
    }
  }
  return 1
}

# Output net of a buffer, inverter or clock gate in the clock tree, or "" for a register or SRAM.
proc clock_stage_output {inst} {
  global flow
  set master [$inst getMaster]
  set output ""
  if {[$master getName] eq $flow(clock_gate_master)} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[single_stage $master]} {
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set output [$pin getNet]
      }
    }
  }
  return [expr {$output eq "NULL" ? "" : $output}]
}

proc clock_stage {inst} {
  global flow
  set master [$inst getMaster]
  return [expr {[$master getName] eq $flow(clock_gate_master) || [single_stage $master]}]
}

# Earliest register arrival and latest register or SRAM arrival below a clock net. The SRAMs may
# arrive early, so they count only towards the latest. Every clock stage on the way is recorded in
# ::branch_range with its own range.
proc register_range {net arrivals} {
  set low inf
  set high -inf
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_stage_output $inst]
    if {[clock_stage $inst]} {
      if {$output eq ""} {
        continue
      }
      lassign [register_range $output $arrivals] below_low below_high
      set ::branch_range([$inst getName]) [list $below_low $below_high $iterm]
      set low [expr {min($low, $below_low)}]
      set high [expr {max($high, $below_high)}]
    } else {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $arrivals $pin]} {
        set time [dict get $arrivals $pin]
        if {![[$inst getMaster] isBlock]} {
          set low [expr {min($low, $time)}]
        }
        set high [expr {max($high, $time)}]
      }
    }
  }
  return [list $low $high]
}

# Highest branches below a net whose registers fit between the floor and the ceiling and some of which
# lie under the floor: {iterm earliest latest}.
proc early_branches {net floor ceiling} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![info exists ::branch_range($name)]} {
      continue
    }
    lassign $::branch_range($name) low high
    if {$high == -inf || $low >= $floor} {
      continue
    }
    if {$high - $low <= $ceiling - $floor} {
      lappend found [list $iterm $low $high]
    } else {
      lappend found {*}[early_branches [clock_stage_output [$iterm getInst]] $floor $ceiling]
    }
  }
  return $found
}

# Adds buffers to the chain at the ctl_clk root, or takes them out, until the mean register arrival of
# ctl_clk is within half a step of that of core_clk at one corner.
proc balance_control_clock {corner location} {
  global flow
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    # Taking out the first buffer of the chain can delete the port's net, so it is found again.
    set root [[$block findBTerm ctl_clk] getNet]
    set gap [expr {[mean_register_arrival core_clk $corner] - [mean_register_arrival ctl_clk $corner]}]
    set count [expr {round($gap / $flow(balance_step))}]
    puts [format "cts: ctl_clk %.3f ns from core_clk, %+d buffers at its root" [expr {-$gap}] $count]
    if {$count == 0} {
      break
    }
    if {$count > 0} {
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $flow(balance_buffer) -net [$root getName] -location $location \
          -buffer_name ctl_clk_balance_[incr ::control_balance_count]
      }
    } else {
      set chain {}
      foreach inst [$block getInsts] {
        if {[string match ctl_clk_balance_* [$inst getName]]} {
          lappend chain [$inst getName]
        }
      }
      set chain [lrange $chain 0 [expr {-$count - 1}]]
      if {[llength $chain] == 0} {
        break
      }
      remove_buffers {*}$chain
    }
    estimate_parasitics -placement
  }
}

# Inserts a buffer that drives the given input pins of a net, placed at a location in um. It works on
# the database rather than through insert_buffer -load_pins, which cannot find the pins of registers
# with escaped bus names.
proc buffer_loads {net iterms master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$inst getITerms] {
    switch -- [$iterm getIoType] {
      INPUT { $iterm connect $net }
      OUTPUT { $iterm connect $output }
    }
  }
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Register and SRAM clock pins of a clock net, without clock stages and antenna diodes.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" && ![clock_stage $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A clock net that drives a further clock stage is a trunk and is routed on the trunk layers, so
# clock pins on such a net would hang from a trunk wire. They get a leaf buffer of their own at
# their centre instead, which also keeps a long trunk's slew off the register pins.
proc split_mixed_nets {block master prefix} {
  set split 0
  dict for {net kind} [clock_tree_nets $block] {
    set sinks [clock_sinks $net]
    if {$kind ne "trunk" || [llength $sinks] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    buffer_loads $net $sinks $master ${prefix}_$split \
      [list [um [expr {$sx / [llength $sinks]}]] [um [expr {$sy / [llength $sinks]}]]]
    incr split
  }
  return $split
}

# Whether taking a buffer with one load out would leave its input net driving both a clock stage and
# clock pins.
proc removal_mixes {inst} {
  set stages 0
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {[$load getIoType] ne "INPUT" || $other eq $inst || [[$other getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[clock_stage $other]} {
        incr stages
      } else {
        incr sinks
      }
    }
  }
  return [expr {$stages && $sinks}]
}
