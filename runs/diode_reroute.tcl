# Trial on signoff-35's final ECO database: routes again every net of an SRAM diode that an ECO
# antenna round added, which that run's router left open.
source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $rule(clock_trunk_layers) -]
dict for {layer adjustment} $flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route stage names its diodes from 0 up, so the rounds' diodes follow its last one.
set torn {}
foreach inst [$block getInsts] {
  if {![regexp "^$flow(sram_diode_prefix)(\[0-9\]+)\$" [$inst getName] all index] || $index < $::env(TRIAL_FIRST)} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend torn [$net getName]
}
puts "trial: [llength $torn] nets of SRAM diodes routed again"

detailed_route -output_drc $::env(TRIAL_DRC) -verbose 1
set markers [drc_markers $::env(TRIAL_DRC)]
puts "trial: $markers routing violations"
if {$markers} {
  error "trial: $markers routing violations, see $::env(TRIAL_DRC)"
}
write_db $::env(TRIAL_OUT)
