source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

read_db $::env(TRUNKS_IN)
set block [ord::get_db_block]

# PIN ACCESS
# A database from an earlier detailed route holds its pin access, and the router then crashes while
# it writes access points back for the nets that it did not route (in updateDbAccessPoints). The old
# pin access is cleared, so that the router computes it again as for the first route.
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

# TRUNK ROUTE
set trunk_nets {}
dict for {net kind} [clock_tree_nets $block] {
  if {$kind eq "trunk"} {
    lappend trunk_nets $net
  }
}
set trunk_iterations 10
set markers [route_trunks $block $trunk_nets $::env(TRUNKS_REPORT) $trunk_iterations]
puts "route: [llength $trunk_nets] trunk nets routed alone with $markers violations"

# A trunk net that the pass leaves with a violation, mostly a via stack too close to a rail on
# Metal1, loses its wire and is routed with every other net, where the router may step aside on
# Metal2 or Metal3 to mend it.
set fh [open $::env(TRUNKS_REPORT)]
set report [read $fh]
close $fh
set unrouted {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net in $trunk_nets && [$net getWire] ne "NULL" && $name ni $unrouted} {
    odb::dbWire_destroy [$net getWire]
    lappend unrouted $name
  }
}
puts "route: [llength $unrouted] trunk nets left to the full route: [join $unrouted { }]"

# FIXED TRUNKS
# The full route would otherwise rip up trunk wires next to its own markers and route them again
# below Metal4.
set fixed 0
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} {
    set_wire_type $net FIXED
    incr fixed
  }
}
puts "route: $fixed trunk wires fixed"
report_trunk_layers $trunk_nets [file rootname $::env(TRUNKS_REPORT)]_layers.rpt
write_db $::env(TRUNKS_OUT)
