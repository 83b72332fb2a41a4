source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

# The typical corner is loaded beside the two timing corners for the clock pin slew below.
dict set flow(corners) typ {typ_1p20V_25C typ_1p20V_25C}
dict set flow(spef_c_scale) typ 1.0
source flow/corners.tcl
set stage $::env(ECO_STAGE)
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set ::clock_tree_built 1
read_sdc $::env(SDC)
remove_fillers
read_corner_parasitics $::env(PNR_DIR)/${stage}_before.spef

# The scan enable tree toggles in the shift mode, so every net is judged with the enable free.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_before.rpt

# DRIVERS OVER A LIMIT
# The third routed round judges the nets that it makes on their placement estimate, and nothing
# routes after it. In signoff-13 its fanout buffer fanout23290, an sg13g2_buf_1, drove 2,100 um of
# wire that the route took round the tile SRAMs, 422 fF against its 300 fF limit. So every driver
# that is over its capacitance limit, or whose load pin is over its slew limit, on the extraction of
# the last route is given a stronger cell of the same function. No net is made, so the judgement
# stays on extracted wires. Only the two nets of each resized cell are routed again.
set flow(electrical_margin) 0.85          ;# of each limit, for the route of the resized cell's nets

# Load over limit for the driver of every net, the worst over the pins of its net in the capacitance
# and slew checks. The checks list their pins by slack, not by ratio, so every pin is read. Any line
# that they print and this does not read is an error.
proc limit_ratios {} {
  set ratios [dict create]
  foreach check {-max_capacitance -max_slew} {
    set report [file tempfile report_path limits.rpt]
    close $report
    report_check_types $check -max_count 10000000 -digits 4 > $report_path
    set report [open $report_path]
    set lines [split [read $report] \n]
    close $report
    file delete $report_path
    set rows 0
    set ratio 0.0
    foreach line $lines {
      if {[regexp {^\s*$|^max (capacitance|slew)$|^Pin\s+Limit\s+(Cap|Slew)\s+Slack$|^-+$} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit load]} {
        error "limit_ratios: unread line '$line'"
      }
      incr rows
      set ratio [expr {$load / $limit}]
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      set pin [get_pins $name]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      if {$driver eq ""} {
        continue
      }
      set driver [get_full_name $driver]
      if {![dict exists $ratios $driver] || [dict get $ratios $driver] < $ratio} {
        dict set ratios $driver $ratio
      }
    }
    if {$rows == 0} {
      error "limit_ratios: the $check check listed no pin"
    }
  }
  return $ratios
}

# A stronger cell loads the net before it more, so the checks are read again after each pass.
set resized {}
for {set pass 0} {$pass < 3} {incr pass} {
  set ratios [limit_ratios]
  set drivers {}
  dict for {driver ratio} $ratios {
    if {$ratio > 1.0} {
      lappend drivers $driver
    }
  }

  foreach driver $drivers {
    set inst [$block findInst [get_name [get_cells -of_objects [get_pins $driver]]]]
    set old [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)([0-9]+)$} $old -> family drive]} {
      error "eco: $driver ($old) is over a limit and cannot be resized"
    }
    set stronger {}
    foreach cell [get_lib_cells */${family}*] {
      if {[regexp "^${family}(\[0-9\]+)\$" [get_name $cell] -> size] && $size > $drive} {
        lappend stronger [list $size [get_name $cell]]
      }
    }
    set before [dict get $ratios $driver]
    set chosen ""
    foreach candidate [lsort -unique -integer -index 0 $stronger] {
      set chosen [lindex $candidate 1]
      replace_cell [$inst getName] $chosen
      set ratio 0.0
      set after [limit_ratios]
      if {[dict exists $after $driver]} {
        set ratio [dict get $after $driver]
      }
      if {$ratio <= $flow(electrical_margin)} {
        break
      }
    }
    if {$chosen eq ""} {
      error "eco: $driver ($old) is over a limit and has no stronger cell"
    }
    puts [format "eco: %s resized from %s to %s, %.0f%% of its worst limit before and %.0f%% after" \
      [$inst getName] $old $chosen [expr {$before * 100}] [expr {$ratio * 100}]]
    lappend resized $inst
  }
  if {[llength $drivers] == 0} {
    break
  }
}
dict for {driver ratio} [limit_ratios] {
  if {$ratio > 1.0} {
    error "eco: $driver still over a limit after three passes"
  }
}
puts "eco: [llength $resized] drivers over a limit resized"

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 150 ps at the typical corner, and the pins are judged
# there. A net with a clock pin over 140 ps, which leaves room for the route of the resized cell's
# nets, has its driver given the next stronger buffer until its pins are within that. Where the
# strongest buffer is not enough, the clock pins of the net get a buffer of their own at their
# centre. Its nets have no extraction in this round, so it is first judged on the final one. The
# pins are judged before and again after the late branches are trimmed, since a buffer taken out
# there leaves its loads on the net above it.
set flow(clock_pin_slew) 0.140            ;# ns, typical corner
set flow(clock_pin_corner) typ

# Worst typical slew over the register clock pins of each driver. Any report line that this does not
# read is an error.
proc clock_pin_slews {} {
  global flow
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes $flow(clock_pin_corner) -digits 4 $pin
    set report [string trim [sta::redirect_string_end]]
    if {![regexp {^\S+ \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$} $report -> rise_early rise_late fall_early fall_late]} {
      error "clock_pin_slews: unread slew report '$report'"
    }
    set slew [expr {max($rise_late, $fall_late)}]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set driver [get_full_name $driver]
    if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
      dict set worst $driver $slew
    }
  }
  if {[dict size $worst] == 0} {
    error "clock_pin_slews: no register clock pin has a driver"
  }
  return $worst
}

# Drivers resized and nets buffered for their clock pin slew, judged again after each change.
proc repair_clock_pin_slew {pass} {
  global flow block
  set changed {}
  set buffered 0
  dict for {driver slew} [clock_pin_slews] {
    if {$slew <= $flow(clock_pin_slew)} {
      continue
    }
    set inst [$block findInst [get_name [get_cells -of_objects [get_pins $driver]]]]
    set old [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $old -> family drive]} {
      error "eco: clock driver $driver ($old) cannot be resized"
    }
    set stronger {}
    foreach cell [get_lib_cells */${family}*] {
      if {[regexp "^${family}(\[0-9\]+)\$" [get_name $cell] -> size] && $size > $drive} {
        lappend stronger [list $size [get_name $cell]]
      }
    }
    set after $slew
    foreach candidate [lsort -unique -integer -index 0 $stronger] {
      replace_cell [$inst getName] [lindex $candidate 1]
      set after [dict get [clock_pin_slews] $driver]
      if {$after <= $flow(clock_pin_slew)} {
        break
      }
    }
    puts [format "eco: clock driver %s resized from %s to %s, clock pin slew %.1f ps before and %.1f ps after at the typical corner" \
      [$inst getName] $old [[$inst getMaster] getName] [expr {$slew * 1e3}] [expr {$after * 1e3}]]
    lappend changed $inst
    if {$after <= $flow(clock_pin_slew)} {
      continue
    }

    set net [clock_stage_output $inst]
    set sinks [clock_sinks $net]
    if {$net eq "" || [llength $sinks] == 0} {
      error "eco: clock driver [$inst getName] has no clock pins to buffer"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [um [expr {$sum_x / [llength $sinks]}]] [um [expr {$sum_y / [llength $sinks]}]]]
    set buffer [buffer_loads $net $sinks $flow(gate_driver) clkbuf_eco_slew_${pass}_$buffered $location]
    lappend changed $buffer
    puts [format "eco: %d clock pins of %s get %s at (%.1f %.1f), since its strongest cell leaves %.1f ps" \
      [llength $sinks] [$net getName] [$buffer getName] {*}$location [expr {$after * 1e3}]]
    incr buffered
  }
  puts "eco: [expr {[llength $changed] - $buffered}] clock drivers resized and $buffered clock nets buffered for their clock pin slew"
  return $changed
}

set clock_changed [repair_clock_pin_slew 0]
source flow/eco_skew_trim.tcl
lappend clock_changed {*}$trim_resized
lappend clock_changed {*}[repair_clock_pin_slew 1]
foreach inst $clock_changed {
  if {$inst ni $resized} {
    lappend resized $inst
  }
}
set clock_resized [llength $clock_changed]

# MIXED CLOCK NETS
# A clock net that drives both a stage and clock pins is a trunk. Any that a step above left gets a
# leaf buffer for its clock pins, as in the tree stage.
set mixed [split_mixed_nets $block $flow(cts_leaf_buffer) clkbuf_${stage}_split]
for {set index 0} {$index < $mixed} {incr index} {
  lappend resized [$block findInst clkbuf_${stage}_split_$index]
}
incr clock_resized $mixed
puts "eco: $mixed clock nets drove both a stage and clock pins"
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_after.rpt
set_case_analysis 0 $scan_enable

# Only the resized cells are legalized, so that the wires of every other cell stay valid.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list {*}[$inst getLocation] [$inst getOrient]]
}
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# A resized clock driver is a trunk cell, whose pins must stay clear of the Metal4 supply links.
if {$clock_resized} {
  set trunk_nets {}
  dict for {net kind} [clock_tree_nets $block] {
    if {$kind eq "trunk"} {
      lappend trunk_nets $net
    }
  }
  clear_trunk_pins $block $trunk_nets $flow(link_clearance)
}
check_placement -verbose

# RESIZED NETS
# The nets of every cell that was resized or that the legalization moved are routed again.
set torn $resized
foreach inst [$block getInsts] {
  if {$inst ni $torn && [dict exists $before $inst] && [dict get $before $inst] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend torn $inst
  }
}
puts "eco: [llength $torn] cells resized or moved"
set changed 0
foreach net $trim_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
foreach inst $torn {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: wires of $changed nets removed"

set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $rule(clock_trunk_layers) -]
dict for {layer adjustment} $flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $reports/${stage}_congestion.rpt
global_route -congestion_report_file $congestion_report
write_db $::env(PNR_DIR)/${stage}_global.odb
