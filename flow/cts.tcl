source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
set_thread_count $::env(THREADS)

source flow/corners.tcl
read_db $::env(PNR_DIR)/3_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
read_sdc $::env(SDC)

# The trunks are routed on Metal4 and Metal5 only, so the tree is built and timed with their RC.
set_wire_rc -clock -layers [join $rule(clock_trunk_layers)]
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $rule(clock_trunk_layers) -]
set_placement_padding -masters $rule(padded_masters) -left $rule(padding_sites) -right $rule(padding_sites)

# CLOCK TREE
# Clusters of eight keep every leaf net within the kit's fanout limit of eight. The tree builder
# counts clock gates with the SRAMs as macro sinks, so their clusters get the same local limits,
# or their trunk nets would run across the die and around the SRAM stacks. Its dummy loads would
# only add clock power, since the balance below does not rely on them.
clock_tree_synthesis -root_buf $flow(cts_tree_buffer) -buf_list $flow(cts_buffers) \
  -sink_clustering_enable -sink_clustering_size $flow(cts_cluster_size) \
  -sink_clustering_max_diameter $flow(cts_cluster_diameter) -sink_clustering_buffer $flow(cts_leaf_buffer) \
  -macro_clustering_size $flow(cts_cluster_size) -macro_clustering_max_diameter $flow(cts_cluster_diameter) \
  -distance_between_buffers $flow(cts_buffer_distance) -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# LATENCY BUFFERS
# The tree builder pads every subtree to its estimate of the slowest gated one, which it makes with
# the root gates driving their trunks unaided. Those chains are taken out, and the subtrees are
# matched again below, behind the gates.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "cts: [llength $delay_buffers] latency buffers of the tree builder taken out"

# WIDE NETS
# Above a distance of 100 um the tree builder gives some subtree roots 16 loads, twice the kit's
# fanout limit. Each half of such a net gets a buffer of its own at its centre.
set split 0
dict for {net kind} [clock_tree_nets $block] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $flow(cts_cluster_size)} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}}}} $loads]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    buffer_loads $net $group $flow(split_buffer) clkbuf_split_$split \
      [list [um [expr {$sx / [llength $group]}]] [um [expr {$sy / [llength $group]}]]]
    incr split
  }
}
puts "cts: $split buffers split clock nets over the fanout limit"
detailed_placement
estimate_parasitics -placement

# ROOT GATE DRIVERS
# A root gate is a weak cell, and its gated clock crosses half the die to the root of its subtree.
# A strong buffer beside each gate drives that trunk instead. The subtrees are then matched to the
# slowest one by short chains behind the faster gates, so that the chains stop with their gate.
set slow [lindex [dict keys $flow(corners)] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set drivers {}
foreach name $flow(root_gates) {
  set gate [$block findInst $name.u_cell]
  set gated [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set location [list [um $x] [um [expr {$y - $row_height}]]]
  insert_buffer -buffer_cell $flow(gate_driver) -net [$gated getName] -location $location -buffer_name ${name}_drive_0
  dict set drivers $name [list $gated [tree_sinks $gated] $location 1]
}
estimate_parasitics -placement
set arrivals [dict get [clock_arrivals] $slow core_clk]
set target 0
dict for {name driver} $drivers {
  set target [expr {max($target, [mean_of $arrivals [lindex $driver 1]])}]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {name driver} $drivers {
    lassign $driver gated sinks location added
    set count [expr {max(0, int(($target - [mean_of $arrivals $sinks]) / $flow(delay_step)))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $flow(balance_buffer) -net [$gated getName] -location $location \
        -buffer_name ${name}_drive_$added
      incr added
      incr changed
    }
    dict set drivers $name [list $gated $sinks $location $added]
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set arrivals [dict get [clock_arrivals] $slow core_clk]
}
dict for {name driver} $drivers {
  lassign $driver gated sinks location added
  puts [format "cts: %s drives its trunk through %d buffers, mean arrival %.3f ns against %.3f ns" $name $added \
    [mean_of $arrivals $sinks] $target]
}

write_db $::env(PNR_DIR)/4_0_tree.odb

# ROUTES THROUGH THE TILE GAP
# Metal4 runs upright and is blocked over the SRAMs, so a clock wire passes a stack vertically only in
# the gap between the tile columns. The tree builder ignores this and joins the channel under the
# stacks straight to the rows above them, and the router then takes those wires round the stacks.
# Every load that its driver can reach only across a stack gets a buffer in the gap, so that the
# tree's estimate follows the route. So does every clock pin in the gap whose driver sits above or
# below a stack, since its leaf wire would run along the channel and down the gap. In the first run of
# the registered run end, one such leaf ran 1 mm from CH1 to four tile registers in the gap beside
# CH0 and arrived 0.5 ns after the rest once globally routed.
set boxes {}
set tile_a_rows {}
set tile_a_right 0
set tile_b_left inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match $flow(tile_a_macros) [$inst getName]]} {
    set tile_a_right [expr {max($tile_a_right, [$box xMax])}]
    lappend tile_a_rows [list [$box yMin] [$box yMax]]
  }
  if {[string match $flow(tile_b_macros) [$inst getName]]} {
    set tile_b_left [expr {min($tile_b_left, [$box xMin])}]
  }
}
set gap_x [expr {($tile_a_right + $tile_b_left) / 2}]
set tile_a_rows [lsort -integer -index 0 $tile_a_rows]
set stack_bottom [lindex $tile_a_rows 1 0]
set stack_top [lindex $tile_a_rows 2 1]
set detours 0
set stranded 0
dict for {net kind} [clock_tree_nets $block] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_box [$driver getBBox]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set blocked {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set down_gap [expr {$x > $tile_a_right && $x < $tile_b_left && ![clock_stage [$iterm getInst]] &&
                        [upright_blocked $dx $dy $dx $y $boxes]}]
    if {$down_gap || [upright_blocked $dx $dy $x $y $boxes]} {
      set side [expr {$y < $stack_bottom ? "below" : $y > $stack_top ? "above" : "beside"}]
      dict lappend blocked $side $iterm
    }
  }

  # Loads below, beside and above the stacked rows get a gap buffer each. A buffer for loads on both
  # sides of the stacked rows would sit between them, and its leaf wire would run along the gap past
  # a stack, where the crossing buses leave no room (signoff-29, gap-2).
  dict for {side loads} $blocked {
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr sum_y $y
    }

    # The buffer sits in the gap at the height of its loads, or else at the height of the driver.
    set waypoint ""
    foreach wy [list [expr {$sum_y / [llength $loads]}] $dy] {
      set clear [expr {![upright_blocked $dx $dy $gap_x $wy $boxes]}]
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {[upright_blocked $gap_x $wy $x $y $boxes]} {
          set clear 0
        }
      }
      if {$clear} {
        set waypoint [list [um $gap_x] [um $wy]]
        break
      }
    }
    if {$waypoint eq ""} {
      incr stranded
      puts "cts: no route through the gap for [llength $loads] loads of [$net getName]"
      continue
    }
    buffer_loads $net $loads $flow(gap_buffer) clkbuf_gap_$detours $waypoint
    incr detours
  }
}

# A net whose far loads moved to a gap buffer still drives the near ones, and in signoff-28b such a
# net ran 810 um across the stacks to three registers. Its clock pins get a leaf buffer of their own.
set mixed [split_mixed_nets $block $flow(cts_leaf_buffer) clkbuf_leaf]
detailed_placement
estimate_parasitics -placement
puts "cts: $detours clock nets routed through the tile gap, $stranded left across a stack, $mixed leaf buffers for their near loads"

# BRANCH BALANCE
# The subtrees are built for their least delay, and the buffers in the gap make the branches under
# the stacks later still. In each clock, every highest branch whose registers all fit inside the
# skew target, and some of which arrive too early, is delayed at its input by a chain of buffers.
foreach clock $flow(clock_ports) {
  for {set round 0} {$round < $flow(balance_rounds)} {incr round} {
    set registers {}
    set arrivals [dict get [clock_arrivals] $slow $clock]
    dict for {pin time} $arrivals {
      if {![[[pin_inst $pin] getMaster] isBlock]} {
        lappend registers $time
      }
    }
    set latest [tcl::mathfunc::max {*}$registers]
    set earliest [tcl::mathfunc::min {*}$registers]
    set ceiling [expr {$latest - $flow(balance_margin)}]
    set floor [expr {$latest - $flow(balance_spread)}]
    puts [format "cts: %s balance round %d, register spread %.3f ns" $clock $round [expr {$latest - $earliest}]]
    array unset ::branch_range
    register_range [[$block findBTerm $clock] getNet] $arrivals
    set branches [early_branches [[$block findBTerm $clock] getNet] $floor $ceiling]
    set added 0
    foreach branch $branches {
      lassign $branch iterm low high
      set count [expr {min(round(($floor + $ceiling - $low - $high) / 2 / $flow(balance_step)),
                           int(($ceiling - $high) / $flow(balance_step)))}]
      if {$count < 1} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        buffer_loads [$iterm getNet] [list $iterm] $flow(balance_buffer) clkbuf_balance_${clock}_${round}_$added \
          [list [um $x] [um $y]]
        incr added
      }
    }
    puts "cts: [llength $branches] early branches, $added buffers added"
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# SRAM CLOCK BALANCE
# An SRAM clock pin is a cluster of its own, so without the latency buffers it arrives about a
# nanosecond ahead of the registers. A chain in front of each early pin brings it to half the lead.
for {set round 0} {$round < 3} {incr round} {
  set registers {}
  set early [dict create]
  set arrivals [dict get [clock_arrivals] $slow core_clk]
  dict for {pin time} $arrivals {
    if {![[[pin_inst $pin] getMaster] isBlock]} {
      lappend registers $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set floor [expr {max($mean - $flow(sram_lead), [tcl::mathfunc::max {*}$registers] - $flow(skew_budget))}]
  set aim [expr {max($floor, $mean - $flow(sram_lead) / 2)}]
  dict for {pin time} $arrivals {
    set inst [pin_inst $pin]
    if {[[$inst getMaster] isBlock] && $time < $floor} {
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      dict lappend early [$iterm getNet] [list $iterm $time]
    }
  }
  set added 0
  dict for {net pins} $early {
    set iterms [lmap entry $pins {lindex $entry 0}]
    set time [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]
    set count [expr {max(1, round(($aim - $time) / $flow(balance_step)))}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      buffer_loads $net $iterms $flow(balance_buffer) clkbuf_sram_${round}_$added [list [um $x] [um $y]]
      set net [[lindex $iterms 0] getNet]
      incr added
    }
  }
  puts [format "cts: SRAM balance round %d, %d early SRAM clock nets, %d buffers added, aim %.3f ns" $round [dict size $early] $added $aim]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM CLOCK LEAD
# An SRAM whose chain leaves it later than the floor below is tapped higher up the chain, so that its
# clock leads the mean register arrival by up to sram_lead at the slow corner without widening the
# core-domain spread past skew_budget. The lead pays part of the SRAM input hold time, which is up to
# 1.05 ns at the slow corner.
set registers {}
set sram_pins {}
dict for {pin time} [dict get [clock_arrivals] $slow core_clk] {
  set inst [pin_inst $pin]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  } else {
    lappend registers $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set floor [expr {max($mean - $flow(sram_lead), [tcl::mathfunc::max {*}$registers] - $flow(skew_budget))}]
set taken 0
foreach iterm $sram_pins {
  set bottom [$iterm getNet]
  set driver [net_driver $bottom]
  set chain {}
  set tap ""
  while {$driver ne "" && [single_stage [$driver getMaster]]} {
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT"} {
        set input [$pin getNet]
      }
    }
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0 ||
        [pin_arrival "[$driver getName]/A" $slow] < $floor} {
      break
    }
    lappend chain $driver
    set tap $input
    set driver [net_driver $input]
  }
  if {$tap eq ""} {
    continue
  }
  foreach load [$bottom getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      $load disconnect
      $load connect $tap
    }
  }
  foreach buffer $chain {
    foreach pin [$buffer getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set output [$pin getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr taken
  }
}
estimate_parasitics -placement
puts [format "cts: %d delay buffers taken out of the SRAM clock branches, floor %.3f ns, register mean %.3f ns" $taken $floor $mean]

# CONTROL CLOCK BALANCE
# Both clocks are timed together, but ctl_clk reaches a few hundred registers against thousands on
# core_clk, so its tree is far shorter. A chain of buffers at its root brings its mean register
# arrival to that of core_clk at the slow corner.
set port [$block findBTerm ctl_clk]
set control_root [list [um [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]] \
  [um [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]]]
balance_control_clock $slow $control_root

# TRUNKS
# The balance chains are placed in front of whole branches and every early pin of a net, so no net
# should drive both a stage and clock pins again. Any that does is split as above.
set mixed [split_mixed_nets $block $flow(cts_leaf_buffer) clkbuf_leaf_late]
if {$mixed} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $mixed clock nets drove both a stage and clock pins after the balance"
set tree [clock_tree_nets $block]
set trunks 0
set widest 0
dict for {net kind} $tree {
  $net setSigType CLOCK
  if {$kind eq "trunk"} {
    incr trunks
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
puts "cts: [dict size $tree] clock nets, $trunks trunk nets, largest fanout $widest"
report_stage 4_1_tree
write_db $::env(PNR_DIR)/4_1_tree.odb

# TIMING REPAIR
# Port budgets count from the mean register arrival of the built tree, so the constraints are read
# again once it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage 4_2_before_repair

repair_design
repair_timing -setup -setup_margin $flow(setup_margin)

# The functional mode holds scan_en at 0, which turns off the checks on the scan inputs. It is freed
# for hold repair, so that the shift paths get repaired too. Its own setup is timed in shift mode.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $flow(hold_margin)
set_case_analysis 0 $scan_enable

# DETAILED PLACEMENT
# Legalization spreads the balance chain at the ctl_clk root, so the chain is trimmed again and hold
# is repaired once more after it.
detailed_placement
estimate_parasitics -placement
balance_control_clock $slow $control_root
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $flow(hold_margin)
set_case_analysis 0 $scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
report_stage 4_cts
write_db $::env(PNR_DIR)/4_cts.odb
