# openroad -no_init -exit -threads 4 runs/trial_paths.tcl, with PNR_DIR, RULES, SDC, THREADS and
# TRIAL_OUT set as for the flow. Reads the placed database at the slow corner with placement
# parasitics and ideal clocks, and groups every setup endpoint within TRIAL_LIMIT ns of failing by
# the interface or unit at each end of its worst path.
source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
set_thread_count $::env(THREADS)

read_db $::env(PNR_DIR)/3_place.odb
source flow/libs.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set limit [expr {[info exists ::env(TRIAL_LIMIT)] ? $::env(TRIAL_LIMIT) : 1.0}]

# GROUPS
# A port is named by its interface, a register or gate by its unit. Inferred clock gates have no
# hierarchy in their names, so they are named by the unit of the first register that they clock.
proc pin_group {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set name [get_full_name $pin]
    foreach prefix {smp tile axil scan} {
      if {[string match ${prefix}_* $name]} {
        return "port $prefix"
      }
    }
    return "port $name"
  }
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1" && ![string match u_* $name]} {
    set gated [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction==input"]
    set first [lindex $gated 0]
    if {$first ne ""} {
      return "gate of [lindex [split [get_full_name [get_cells -of_objects $first]] .] 0]"
    }
  }
  return [lindex [split $name .] 0]
}

set groups [dict create]
set ends {}
foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  set start [get_property [get_property $end startpoint] full_name]
  set finish [get_property [get_property $end endpoint] full_name]
  set key "[pin_group [get_property $end startpoint]] -> [pin_group [get_property $end endpoint]]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $start $finish]
  }
  lassign [dict get $groups $key] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $finish
  }
  dict set groups $key [list $count $worst $worst_start $worst_end]
}

set lines [list [format "%-44s %8s %10s  %s" "start -> end" endpoints worst_ns "worst path"]]
foreach key [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst start finish
  lappend lines [format "%-44s %8d %10.3f  %s -> %s" $key $count $worst $start $finish]
}
file mkdir $::env(TRIAL_OUT)
set handle [open $::env(TRIAL_OUT)/paths_by_group.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock \
  -fields {slew cap fanout} -digits 3 > $::env(TRIAL_OUT)/worst_paths.rpt
report_tns
report_wns
