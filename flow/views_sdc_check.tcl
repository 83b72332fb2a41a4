source flow/settings.tcl
set_thread_count $::env(THREADS)

# NETLIST
# A fresh session reads the kit's views and the hand-off netlist, parasitics and constraints alone.
set mode $::env(MODE)
set out $::env(VIEWS_DIR)
set constraints $out/$flow(top)_$mode.sdc
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $flow(sram_masters) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
source flow/corners.tcl
read_verilog $out/$flow(top).v
link_design $flow(top)
foreach corner [dict keys $flow(corners)] {
  read_spef -corner $corner $out/$flow(top)_$corner.spef
}

# CONSTRAINTS
set handle [open $constraints]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*} $text line]} {
  error "views: $constraints is not standalone: $line"
}
read_sdc $constraints

# SLACK
# Worst setup and hold slack must equal the figures of the session that read the mode SDC.
set handle [open $out/$flow(top)_$mode.slack]
set reference [read $handle]
close $handle
set failures 0
foreach corner [dict keys $flow(corners)] {
  if {![regexp -line "^$corner setup (\\S+) hold (\\S+)" $reference -> setup_ref hold_ref]} {
    error "views: no reference slack for $corner in $out/$flow(top)_$mode.slack"
  }
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set equal [expr {abs($setup - $setup_ref) < 0.0005 && abs($hold - $hold_ref) < 0.0005}]
  puts [format "%s %-5s setup %.4f ns (mode SDC %.4f), hold %.4f ns (mode SDC %.4f)%s" $mode $corner \
    $setup $setup_ref $hold $hold_ref [expr {$equal ? "" : ", DIFFERENT"}]]
  if {!$equal} {
    incr failures
  }
}
puts "views: [expr {$failures ? "FAIL" : "PASS"}] $constraints on $out/$flow(top).v"
if {$failures} {
  exit 1
}
