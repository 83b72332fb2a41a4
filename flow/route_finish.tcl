source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

set out [file rootname $::env(DETAIL_OUT)]
read_db ${out}_routed.odb
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set stage $::env(DETAIL_STAGE)
set trunk_nets {}
dict for {net kind} [clock_tree_nets $block] {
  if {$kind eq "trunk"} {
    lappend trunk_nets $net
  }
}

# TRUNKS BELOW METAL4
# The antenna rounds route trunk wires as plain routed wires, so the router can move a trunk net
# next to a marker onto Metal2 or Metal3. Such a net loses its wire and is routed again on the trunk
# layers alone, in a session of its own with fresh pin access, as in the trunk pass. In the session
# of the antenna rounds the router reuses the old access points and joins stacked buffer inputs on
# Metal2.
set strays {}
foreach net $trunk_nets {
  dict for {layer length} [wire_length_by_layer [list $net]] {
    if {$layer ni $rule(clock_trunk_layers) && $length > 0 && $net ni $strays} {
      lappend strays $net
    }
  }
}
puts "route: [llength $strays] trunk nets below [lindex $rule(clock_trunk_layers) 0]: [join [lmap net $strays {$net getName}] { }]"
if {[llength $strays]} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach net $trunk_nets {
    if {$net ni $strays} {
      set_wire_type $net FIXED
    }
  }
  foreach net $strays {
    odb::dbWire_destroy [$net getWire]
  }
  set trunk_layers [join $rule(clock_trunk_layers) -]
  set_routing_layers -signal $trunk_layers -clock $trunk_layers
  global_route -congestion_report_file $reports/${stage}_strays_congestion.rpt
  detailed_route -output_drc $reports/${stage}_strays_drc.rpt -verbose 1
  set markers [drc_markers $reports/${stage}_strays_drc.rpt]
  puts "route: $markers routing violations after the trunk nets below the trunk layers were routed again"
  if {$markers} {
    write_db ${out}_failed.odb
    error "route: $markers routing violations, see $reports/${stage}_strays_drc.rpt"
  }
  if {[llength [report_unwired $trunk_nets "after the trunk nets were routed again"]]} {
    write_db ${out}_failed.odb
    error "route: trunk nets without wire"
  }
  check_antennas -report_file $reports/${stage}_strays_antenna.rpt
  set fh [open $reports/${stage}_strays_antenna.rpt]
  puts "route: [regexp -all -line {^Net:} [read $fh]] nets break an antenna rule after the trunk nets were routed again"
  close $fh
  report_trunk_layers $trunk_nets $reports/${stage}_strays_trunks.rpt
}

# FILL
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
check_supplies $block
set far [llength [unprotected_macro_pins $block $flow(sram_diode_reach)]]
puts "route: $far SRAM inputs without a diode within $flow(sram_diode_reach) um"
report_macro_diodes $block $reports/${stage}_sram_diodes.rpt
set violations [reserved_track_violations $block]
puts "route: [llength $violations] grid shapes on reserved Metal5 tracks"

# The trunk wires are fixed again, for the next detailed route of the ECO.
foreach net $trunk_nets {
  set_wire_type $net FIXED
}
write_db $::env(DETAIL_OUT)
