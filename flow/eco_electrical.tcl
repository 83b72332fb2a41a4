source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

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
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_after.rpt
set_case_analysis 0 $scan_enable

# Only the resized cells are legalized, so that the wires of every other cell stay valid.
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
check_placement -verbose

# RESIZED NETS
set changed 0
foreach inst $resized {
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
