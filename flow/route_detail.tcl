source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

source flow/corners.tcl
read_db $::env(DETAIL_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set stage $::env(DETAIL_STAGE)
set out [file rootname $::env(DETAIL_OUT)]
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $rule(clock_trunk_layers) -]
dict for {layer adjustment} $flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set trunk_nets {}
dict for {net kind} [clock_tree_nets $block] {
  if {$kind eq "trunk"} {
    lappend trunk_nets $net
  }
}

# DETAILED ROUTE
# Every net but the trunks, which the session before routed alone.
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
set markers [drc_markers $reports/${stage}_drc.rpt]
puts "route: $markers routing violations"
if {$markers} {
  write_db ${out}_failed.odb
  error "route: $markers routing violations, see $reports/${stage}_drc.rpt"
}
report_unwired $trunk_nets "after the full route"
write_db ${out}_full.odb
