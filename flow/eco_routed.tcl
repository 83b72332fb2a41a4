source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
set_thread_count $::env(THREADS)

source flow/corners.tcl
set stage $::env(ECO_STAGE)
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
set ::clock_tree_built 1
read_sdc $::env(SDC)

# EXTRACTED TIMING
# The second and third rounds start from the detailed route of the round before, so every net that
# the earlier round made is now timed on its extracted wires.
read_corner_parasitics $::env(PNR_DIR)/${stage}_before.spef
report_stage ${stage}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_before.rpt

# NET SIGNATURES
# A net keeps its detailed wires unless one of its pins changed cell, master or position.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

set trunk_nets {}
dict for {net kind} [clock_tree_nets $block] {
  if {$kind eq "trunk"} {
    lappend trunk_nets $net
  }
}
set trunk_cells [trunk_cells $trunk_nets]

# REPAIR
# The global router counts a net with detailed wires as routed and builds no estimate from it, so a
# new net is estimated from its placement, and every other net keeps its extracted parasitics.
remove_fillers
estimate_parasitics -placement
read_corner_parasitics $::env(PNR_DIR)/${stage}_before.spef

set flow(eco_slew_margin) 15              ;# percent
set flow(eco_cap_margin) 15
set flow(eco_routed_setup_margin) 0.05
set flow(eco_routed_hold_margin) 0.03

# SRAM INPUT SLEW
# repair_design spaces its repeaters by the estimated wire, which reads short over the SRAMs, and a
# net that it changes loses its extracted parasitics. So a long net into an SRAM input can keep its
# slew over the pin's limit, and a net that the detailed route mends around the changed nets can come
# back longer. An input within a third of its limit gets a buffer halfway along its net first, while
# every net still has its extraction.
set flow(sram_input_slew) 0.40            ;# ns, a third below the 0.595 ns limit of the SRAM inputs
set flow(sram_input_buffer) sg13g2_buf_4
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $flow(sram_input_slew)} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    lassign [sta::pin_location $driver] x0 y0
    lassign [sta::pin_location $pin] x1 y1
    set location [list [expr {($x0 + $x1) / 2e-6}] [expr {($y0 + $y1) / 2e-6}]]
    insert_buffer -buffer_cell $flow(sram_input_buffer) -load_pins $pin -location $location \
      -buffer_name sram_input_buffer_$buffered -net_name sram_input_net_$buffered
    puts [format "eco: %s at %.3f ns gets a buffer at (%.1f %.1f)" [get_full_name $pin] $slew {*}$location]
    incr buffered
  }
}

# OUTPUTS NEAR THEIR CAPACITANCE LIMIT
# repair_design sizes a net by its placement estimate, so a routed net with a detour can stay over its
# limit (an SRAM output whose capture flop was placed far from the pin read 86 fF on its wires
# against 64). Every output within the margin of its limit on the extracted wires is buffered here,
# while every net still has its extraction. An SRAM output gets the buffer at its pin, and any other
# driver gets it halfway to the middle of its loads. An SRAM output is buffered from 60% of its
# limit, because its limit is a fifth of a small buffer's and the route of a later round took TBL's
# A_DOUT[52], which drives two flops, from under 54 fF to 64.4 fF.
set flow(cap_buffer) sg13g2_buf_4
set flow(sram_cap_margin) 40              ;# percent
set near_limit [capacitance_near_limit $flow(eco_cap_margin) $flow(sram_cap_margin) 1000]
foreach driver $near_limit {
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [sta::pin_location $driver] x0 y0
  if {[get_property [get_cells -of_objects $driver] ref_name] in $flow(sram_masters)} {
    set location [list [expr {$x0 / 1e-6}] [expr {$y0 / 1e-6}]]
  } else {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [sta::pin_location $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set location [list [expr {($x0 + $x1) / 2e-6}] [expr {($y0 + $y1) / 2e-6}]]
  }
  insert_buffer -buffer_cell $flow(cap_buffer) -load_pins $loads -location $location \
    -buffer_name cap_buffer_$buffered -net_name cap_net_$buffered
  puts [format "eco: %s near its capacitance limit gets a buffer at (%.1f %.1f)" [get_full_name $driver] {*}$location]
  incr buffered
}

# The scan enable tree is held constant in the functional mode and toggles in the shift mode, so it is
# repaired with the enable free.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_cap_margin)
set_case_analysis 0 $scan_enable

# SETUP AND HOLD
# Once repair_timing -hold starts, it times the block on its own placement estimate, whatever was
# read before. On the second round's database CHN's B_ADDR[7] read -0.034 ns on the extraction and
# +0.097 ns after a hold repair that had changed nothing, and the setup slack moved by 0.2 ns. So
# hold is repaired here on the extraction. Each failing endpoint gets the shortest delay cell in
# front of its own pin, up to three deep, so that no other load of the net is delayed, and setup at
# the pin is reported after each cell. An SRAM input keeps a larger margin, because its hold time
# grows as its data edge sharpens (A_DIN[23] of T_B0 went from 0.355 to 0.390 ns at the fast
# corner once a delay cell drove it) and the new net into the pin is judged on its estimate.
set flow(hold_fix_cell) sg13g2_dlygate4sd1_1
set flow(sram_hold_margin) 0.08
set hold_fixes 0
for {set pass 0} {$pass < 2} {incr pass} {
  repair_timing -setup -setup_margin $flow(eco_routed_setup_margin)
  unset_case_analysis $scan_enable

  # The path ends are read before the first cell goes in, since an edit frees them.
  for {set depth 0} {$depth < 3} {incr depth} {
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $flow(sram_hold_margin) \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set slack [get_property $end slack]
      if {[sta::Pin_is_top_level_port $pin]} {
        continue
      }
      if {$slack >= $flow(eco_routed_hold_margin) &&
          [get_property [get_cells -of_objects $pin] ref_name] ni $flow(sram_masters)} {
        continue
      }
      lappend misses [list $pin $slack]
    }
    if {[llength $misses] == 0} {
      break
    }
    foreach miss $misses {
      lassign $miss pin before
      lassign [sta::pin_location $pin] x y
      set location [list [expr {$x / 1e-6}] [expr {$y / 1e-6}]]
      insert_buffer -buffer_cell $flow(hold_fix_cell) -load_pins $pin -location $location \
        -buffer_name hold_fix_$hold_fixes -net_name hold_fix_net_$hold_fixes
      puts [format "eco: %s, hold %.3f ns, gets %s, now hold %.3f ns and setup %.3f ns" [get_full_name $pin] \
        $before $flow(hold_fix_cell) [get_property $pin slack_min] [get_property $pin slack_max]]
      incr hold_fixes
    }
  }
  set hold_slack [sta::worst_slack_cmd min]
  set_case_analysis 0 $scan_enable
  set setup_slack [sta::worst_slack_cmd max]
  puts [format "eco: pass %d, setup %.3f ns, hold %.3f ns, %d delay cells" $pass [expr {$setup_slack * 1e9}] \
    [expr {$hold_slack * 1e9}] $hold_fixes]
  if {$setup_slack >= $flow(eco_routed_setup_margin) * 1e-9} {
    break
  }
}

# Only the new and resized cells are legalized, so that the wires of every other cell stay valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
hold_trunk_cells $trunk_cells 1
set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)
detailed_placement
hold_trunk_cells $trunk_cells 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCK NETS
# This round builds no clock stage, and it has no trunk pass. A net that became a trunk here, or a
# trunk that now also drives clock pins, would be routed off the trunk layers or hang clock pins from
# a trunk wire, so either stops the flow.
dict for {net kind} [clock_tree_nets $block] {
  if {$kind ne "trunk"} {
    continue
  }
  if {$net ni $trunk_nets} {
    error "eco: [$net getName] became a clock trunk in this round"
  }
  if {[llength [clock_sinks $net]]} {
    error "eco: clock trunk [$net getName] also drives clock pins"
  }
}

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
set trunk_changed 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    incr trunk_changed
  }
}
puts "eco: wires of $changed changed nets removed, $trunk_changed of them trunk nets"

# Only the nets without wires are routed globally, for their guides.
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $rule(clock_trunk_layers) -]
dict for {layer adjustment} $flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/${stage}_congestion.rpt
write_db $::env(PNR_DIR)/${stage}_global.odb
