source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

source flow/corners.tcl
read_db $::env(PNR_DIR)/6_final.odb
read_corner_parasitics $::env(PNR_DIR)/6_final.spef
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/fdmd_$mode.sdc

set reports $::env(PNR_DIR)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/6_final_${mode}_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 >> $reports/6_final_${mode}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${mode}_electrical.rpt
report_stage 6_final_$mode
