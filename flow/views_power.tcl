source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
dict set flow(corners) typ {typ_1p20V_25C typ_1p20V_25C}
set flow(corners) [dict filter $flow(corners) key $corner]
source flow/corners.tcl
read_db $::env(PNR_DIR)/6_final.odb
set out $::env(VIEWS_DIR)
read_spef -corner $corner $out/$flow(top)_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/fdmd_func.sdc

# ACTIVITY AND POWER
# Both runs are read into one session, so every pin must take its activity from each SAIF in turn.
# A pin left out of the second would keep the first one's activity.
set lines {}
foreach run {idle workload} {
  set saif $::env(POWER_ACTIVITY)/$run.saif
  read_saif -scope power_tb/bench/dut $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
    error "views: report_activity_annotation gave no counts for $saif"
  }
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
  }
  if {$missing} {
    error "views: $missing of [expr {$annotated + $missing}] pins have no activity from $saif"
  }
  lappend lines [format "%-9s %s, all %d pins annotated" $run $saif $annotated]

  sta::redirect_string_begin
  report_power -digits 9
  set report [sta::redirect_string_end]
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      error "views: report_power has no $group row"
    }
    set power($run,$group) [list $internal $switching $leakage $total]
  }
  set power($run,cells) [lmap all $power($run,Total) macro $power($run,Macro) pad $power($run,Pad) {
    expr {$all - $macro - $pad}
  }]
}

# REPORT
set text {}
lappend text "Power of $flow(top) at the $corner corner ([lindex [dict get $flow(corners) $corner] 0]), functional mode,\
  [format %.2f [expr {1e-6 / [[sta::find_clock core_clk] period]}]] MHz core clock"
lappend text "database $::env(PNR_DIR)/6_final.odb, parasitics $out/$flow(top)_$corner.spef" {*}$lines ""
lappend text [format "%-9s %-16s %12s %12s %12s %12s" run group internal_mW switching_mW leakage_mW total_mW]
foreach run {idle workload} {
  foreach {group label} {cells "standard cells" Macro "SRAMs, estimate"} {
    lappend text [format "%-9s %-16s %12.4f %12.4f %12.4f %12.4f" $run $label {*}[lmap value $power($run,$group) {
      expr {1e3 * $value}
    }]]
  }
}
set idle [lindex $power(idle,cells) 3]
set load [lindex $power(workload,cells) 3]
set idle_all [expr {$idle + [lindex $power(idle,Macro) 3]}]
set load_all [expr {$load + [lindex $power(workload,Macro) 3]}]
lappend text "" [format "idle ratio: standard cells %.2f%% (%.4f of %.4f mW, limit 15%%), with the SRAMs %.2f%%" \
  [expr {100 * $idle / $load}] [expr {1e3 * $idle}] [expr {1e3 * $load}] [expr {100 * $idle_all / $load_all}]]
lappend text "The SRAM figures are estimates, because the kit's SRAM models give each pin one energy per toggle,\
  with no slew or load dependence."
set report [open $out/$flow(top)_power_$corner.rpt w]
puts $report [join $text \n]
close $report
puts [join $text \n]
