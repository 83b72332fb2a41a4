source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
set_thread_count $::env(THREADS)

source flow/corners.tcl
read_db $::env(PNR_DIR)/6_final.odb
foreach corner [dict keys $flow(corners)] {
  read_spef -corner $corner $::env(PNR_DIR)/6_final_$corner.spef
}
set mode $::env(MODE)
set out $::env(VIEWS_DIR)
set ::clock_tree_built 1
read_sdc constraints/fdmd_$mode.sdc

# STANDALONE CONSTRAINTS
# write_sdc gives each port budget as a number against the register clock pin that the mode SDC
# chose at the mean clock arrival, so the written file sources nothing.
write_sdc -no_timestamp -digits 6 $out/$flow(top)_$mode.sdc

# REFERENCE SLACK
# The check session reads the written file into the final netlist and must find these figures.
set slack [open $out/$flow(top)_$mode.slack w]
foreach corner [dict keys $flow(corners)] {
  set scene [sta::find_scene $corner]
  puts $slack [format "%s setup %.6f hold %.6f" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $slack
