# Reports, for runs/release.rst, the two paths by which an assertion of core_rst_n reaches the gate
# that makes run_done in release 1.4: through u_core_rst.stage2 straight to the gate's B input, and
# through the reset tree, the clear of u_smp_in.running_reg and running_mirror's next state to its
# A input. Reset assertion is not a timed path in the mode SDC, so the clear arcs are enabled here.
#   PNR_DIR=build/eco/run-end RULES=build/rules/rules.tcl THREADS=2 openroad -no_init -exit runs/reset_lead.tcl
source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)
source flow/corners.tcl
read_db $::env(PNR_DIR)/6_final.odb
read_corner_parasitics $::env(PNR_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/fdmd_func.sdc
set sta_preset_clear_arcs_enabled 1

# spare_c27_nor2_1_0 is run_done, bound by name in eco/run-end/change.txt.
foreach corner [dict keys $flow(corners)] {
  foreach pin {B A} {
    puts "reset-lead: $corner, core_rst_n falling through spare_c27_nor2_1_0/$pin"
    report_checks -fall_from [get_ports core_rst_n] -through [get_pins spare_c27_nor2_1_0/$pin] -path_delay max \
      -unconstrained -scenes $corner -format full -digits 3
  }
}
