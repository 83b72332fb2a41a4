set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set run $::env(POWER_RUN)
set saif $::env(POWER_SAIF)

# DESIGN
# The final database brings its own parasitics, the synthesized netlist only pin loads.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
  set design $::env(POWER_ODB)
  set macros [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
} else {
  set handle [open $::env(POWER_NETLIST)]
  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]]
  close $handle
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {![info exists ::env(POWER_ODB)]} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design fdmd
  set design $::env(POWER_NETLIST)
}
if {[info exists ::env(POWER_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/fdmd_func.sdc
set parasitics "pin loads only"
if {[info exists ::env(POWER_ODB)]} {
  set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/fdmd"}]
  set spef_files [glob -nocomplain $signoff_dir/parasitics/*typ*.spef]
  if {[llength $spef_files] == 1} {
    read_spef [lindex $spef_files 0]
    set parasitics [lindex $spef_files 0]
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# ACTIVITY
read_saif -scope power_tb/bench/dut $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
# Unannotated pins would take default activities, so nearly every pin must come from the bench.
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
  error "report_activity_annotation gave no counts"
}
set coverage [expr {double($annotated) / ($annotated + $missing)}]
if {$coverage < 0.95} {
  error [format "only %.1f%% of the pins have activity from %s" [expr {100 * $coverage}] $saif]
}

# POWER
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "report_power has no $group row"
  }
  set power($group) $total
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "power %s: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW, %.1f%% of pins annotated, %s, %s" \
  $run [expr {1e3 * $cells}] [expr {1e3 * $power(Sequential)}] [expr {1e3 * $power(Combinational)}] \
  [expr {1e3 * $power(Clock)}] [expr {1e3 * $power(Macro)}] [expr {100 * $coverage}] $design $parasitics]
