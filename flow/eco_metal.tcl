source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
source flow/stage_procs.tcl
source flow/route_procs.tcl
source flow/eco_procs.tcl
set_thread_count $::env(THREADS)

source flow/corners.tcl
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set cells_before [cell_manifest $block]
set wires_before [wire_checksums $block]
set spares_before [spare_table $block]
set fh [open $reports/eco_spares_before.csv w]
puts $fh [join $spares_before \n]
close $fh

# CHANGE DESCRIPTION
set change_file $::env(ECO_DIR)/change.txt
set new_nets {}
set gates {}
set cuts {}
set connects {}
set binds {}
set fh [open $change_file]
set number 0
foreach line [split [read $fh] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set arguments [lassign $words keyword]
  set where "$change_file line $number"
  switch -- $keyword {
    net {
      if {[llength $arguments] != 1} {
        error "eco: $where: net takes one name"
      }
      lappend new_nets [lindex $arguments 0]
    }
    gate {
      if {[llength $arguments] < 3} {
        error "eco: $where: gate takes a label, a cell function and its pins"
      }
      lassign $arguments label function
      set pins [dict create]
      foreach pair [lrange $arguments 2 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin value] || [dict exists $pins $pin]} {
          error "eco: $where: bad or repeated pin '$pair'"
        }
        dict set pins $pin $value
      }
      lappend gates [list $label $function $pins]
    }
    cut {
      if {[llength $arguments] != 1} {
        error "eco: $where: cut takes one INSTANCE/PIN"
      }
      lappend cuts [lindex $arguments 0]
    }
    connect {
      if {[llength $arguments] != 2} {
        error "eco: $where: connect takes INSTANCE/PIN and a net"
      }
      lappend connects $arguments
    }
    bind {
      if {[llength $arguments] != 2} {
        error "eco: $where: bind takes a gate label and a spare"
      }
      lappend binds $arguments
    }
    default {
      error "eco: $where: unknown statement '$keyword'"
    }
  }
}
close $fh
if {[llength $gates] == 0 && [llength $cuts] == 0 && [llength $connects] == 0} {
  error "eco: $change_file changes nothing"
}

# Every net is resolved on the input database, before any edit, so that INSTANCE/PIN names the net
# that the pin has now.
set created [dict create]
foreach name $new_nets {
  if {[dict exists $created $name] || ![catch {find_named $block Net $name}]} {
    error "eco: new net $name exists already"
  }
  dict set created $name ""
}
proc resolve_net {block value} {
  global created
  if {[dict exists $created $value] || $value in {tie0 tie1}} {
    return $value
  }
  if {[string first / $value] >= 0} {
    set net [[find_pin $block $value] getNet]
    if {$net eq "NULL"} {
      error "eco: $value has no net"
    }
    return $net
  }
  return [find_named $block Net $value]
}

set cut_iterms {}
foreach reference $cuts {
  set iterm [find_pin $block $reference]
  if {[$iterm getNet] eq "NULL"} {
    error "eco: cut $reference: the pin has no net"
  }
  lappend cut_iterms $iterm
}
set connect_items {}
foreach item $connects {
  lassign $item reference value
  set iterm [find_pin $block $reference]
  if {[$iterm getNet] ne "NULL" && $iterm ni $cut_iterms} {
    error "eco: connect $reference: the pin is on [[$iterm getNet] getName] and is not cut"
  }
  lappend connect_items [list $iterm [resolve_net $block $value]]
}
set gate_items {}
foreach gate $gates {
  lassign $gate label function pins
  set resolved [dict create]
  dict for {pin value} $pins {
    dict set resolved $pin [resolve_net $block $value]
  }
  lappend gate_items [list $label $function $resolved]
}

# FREE SPARES
# A spare is free while every input is on a tie net of its own cluster and every output is open.
set free [dict create]
set taken_before 0
foreach inst [spare_insts $block] {
  if {![regexp "^$flow(spare_prefix)_(c\[0-9\]+)_" [$inst getName] -> cluster]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in [list $flow(spare_tie_low) $flow(spare_tie_high)]} {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp "^$flow(spare_prefix)_${cluster}_(low|high)_\[0-9\]+\$" [$net getName]]} {
        set is_free 0
      }
    } elseif {$net ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free [regsub {_[0-9]+$} [string map {sg13g2_ {}} $master] {}] $inst
  } else {
    incr taken_before
  }
}
set counts {}
dict for {function insts} $free {
  lappend counts "$function [llength $insts]"
}
puts "eco: free spares by cell function: [join $counts {, }]; $taken_before spares in use before this change"

# BINDING
# Each new gate takes the free spare of its function nearest to the nets that it joins, counted
# as the Manhattan distance from the spare's centre to the box of each net's other pins, summed
# over its pins. Gates with the most nets of known position go first, and a bound gate's spare
# then gives the position of its new nets to the gates that follow.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [dict create]
foreach item $connect_items {
  lassign $item iterm net
  if {$net ni {tie0 tie1}} {
    dict lappend points $net [centre [[$iterm getInst] getBBox]]
  }
}
proc net_points {net} {
  global points cut_iterms created
  set found [expr {[dict exists $points $net] ? [dict get $points $net] : {}}]
  if {![dict exists $created $net]} {
    foreach iterm [$net getITerms] {
      if {$iterm ni $cut_iterms} {
        lappend found [centre [[$iterm getInst] getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [centre [$bterm getBBox]]
    }
  }
  return $found
}
proc distance_to {x y found} {
  set xs [lmap point $found {lindex $point 0}]
  set ys [lmap point $found {lindex $point 1}]
  set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  return [expr {$dx + $dy}]
}

# A gate may be bound to a named spare, for a flop whose clock leaf and scan neighbours were chosen
# with that spare's place in mind.
proc check_pins {label function inst pins} {
  foreach pin [dict keys $pins] {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "eco: gate $label: [[$inst getMaster] getName] has no pin $pin"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ![dict exists $pins [[$iterm getMTerm] getName]]} {
      error "eco: gate $label: pin [[$iterm getMTerm] getName] of $function is not given (a tie is tie0 or tie1)"
    }
  }
}

set bound [dict create]
set unbound $gate_items
foreach item $binds {
  lassign $item wanted spare_name
  set index [lsearch -index 0 -exact $unbound $wanted]
  if {$index < 0} {
    error "eco: bind $wanted: no unbound gate has that label"
  }
  lassign [lindex $unbound $index] label function pins
  set inst [find_named $block Inst $spare_name]
  if {![dict exists $free $function] || $inst ni [dict get $free $function]} {
    error "eco: bind $label: $spare_name is not a free $function spare"
  }
  set unbound [lreplace $unbound $index $index]
  check_pins $label $function $inst $pins
  lassign [centre [$inst getBBox]] x y
  set cost 0
  dict for {pin net} $pins {
    if {$net ni {tie0 tie1} && [llength [set found [net_points $net]]]} {
      incr cost [distance_to $x $y $found]
    }
  }
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $inst]
  dict set bound $label [list $function $inst $pins $cost]
  dict for {pin net} $pins {
    if {$net ni {tie0 tie1}} {
      dict lappend points $net [centre [$inst getBBox]]
    }
  }
}
while {[llength $unbound]} {
  set best_index -1
  set best_known -1
  for {set index 0} {$index < [llength $unbound]} {incr index} {
    set known 0
    dict for {pin net} [lindex $unbound $index 2] {
      if {$net ni {tie0 tie1} && [llength [net_points $net]]} {
        incr known
      }
    }
    if {$known > $best_known} {
      set best_known $known
      set best_index $index
    }
  }
  lassign [lindex $unbound $best_index] label function pins
  set unbound [lreplace $unbound $best_index $best_index]
  if {$best_known == 0} {
    error "eco: gate $label joins no net of known position"
  }
  if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
    error "eco: gate $label needs a free $function spare and none is left"
  }
  set best ""
  set best_cost 0
  foreach inst [dict get $free $function] {
    lassign [centre [$inst getBBox]] x y
    set cost 0
    dict for {pin net} $pins {
      if {$net ni {tie0 tie1} && [llength [set found [net_points $net]]]} {
        incr cost [distance_to $x $y $found]
      }
    }
    if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && [$inst getName] < [$best getName])} {
      set best $inst
      set best_cost $cost
    }
  }
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
  dict set bound $label [list $function $best $pins $best_cost]
  check_pins $label $function $best $pins
  dict for {pin net} $pins {
    if {$net ni {tie0 tie1}} {
      dict lappend points $net [centre [$best getBBox]]
    }
  }
}

set fh [open $reports/eco_spares.rpt w]
puts $fh [format "%-12s %-8s %-28s %-18s %10s %10s %9s" gate function spare cell x_um y_um cost_um]
dict for {label binding} $bound {
  lassign $binding function inst pins cost
  lassign [$inst getLocation] x y
  set line [format "%-12s %-8s %-28s %-18s %10.2f %10.2f %9.1f" $label $function [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [um $cost]]
  puts $fh $line
  puts "eco: $line"
}
close $fh

# EDITS
# The incremental global route listens from here, so it routes every net that the edits touch.
set_routing_layers -signal [join $flow(signal_layers) -] -clock [join $rule(clock_trunk_layers) -]
dict for {layer adjustment} $flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

dict for {name empty} $created {
  dict set created $name [odb::dbNet_create $block $name]
}
# A tied input stays on its tie net when that has the level asked for, and otherwise joins the
# cluster's tie net of that level with the fewest loads.
proc net_of {value cluster iterm} {
  global created block flow
  if {$value eq "tie0" || $value eq "tie1"} {
    set level [expr {$value eq "tie0" ? "low" : "high"}]
    set pattern "^$flow(spare_prefix)_${cluster}_${level}_\[0-9\]+\$"
    set current [$iterm getNet]
    if {$current ne "NULL" && [regexp $pattern [$current getName]]} {
      return $current
    }
    set best ""
    foreach net [$block getNets] {
      if {[regexp $pattern [$net getName]] && ($best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]])} {
        set best $net
      }
    }
    if {$best eq ""} {
      error "eco: cluster $cluster has no $level tie net"
    }
    return $best
  }
  if {[dict exists $created $value]} {
    return [dict get $created $value]
  }
  return $value
}

# dont_touch on a cell or net refuses every connection change, so it is lifted for the edit and
# set again after it. The spares that are taken keep it, like every other spare.
set touched [dict create]
proc rewire {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched $old 1
  }
  if {$net ne ""} {
    $iterm connect $net
    dict set touched $net 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

foreach iterm $cut_iterms {
  rewire $iterm ""
}
dict for {label binding} $bound {
  lassign $binding function inst pins
  regexp "^$flow(spare_prefix)_(c\[0-9\]+)_" [$inst getName] -> cluster
  dict for {pin value} $pins {
    set iterm [$inst findITerm $pin]
    set net [net_of $value $cluster $iterm]
    if {[$iterm getNet] ne $net} {
      rewire $iterm $net
    }
  }
}
foreach item $connect_items {
  lassign $item iterm value
  rewire $iterm [net_of $value "" $iterm]
}

# CONNECTION CHECKS
# Every signal net that the change touches has one driver and at least one load, apart from a
# spare tie net, which may be left without loads. No pin that was cut stays open.
foreach iterm $cut_iterms {
  if {[$iterm getNet] eq "NULL" && [$iterm getIoType] ne "OUTPUT"} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was cut and left open"
  }
}
set changed {}
foreach net [dict keys $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    switch -- [$iterm getIoType] {
      OUTPUT { incr drivers }
      INPUT { incr loads }
      default { incr drivers; incr loads }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  set tie [regexp "^$flow(spare_prefix)_c\[0-9\]+_(low|high)_\[0-9\]+\$" [$net getName]]
  if {$drivers != 1 || ($loads == 0 && !$tie)} {
    error "eco: net [$net getName] has $drivers drivers and $loads loads after the change"
  }
  if {$tie && $loads > $flow(spare_tie_loads)} {
    error "eco: tie net [$net getName] has $loads loads, over the $flow(spare_tie_loads) that a tie drives"
  }
  lappend changed $net
}
set fh [open $out/eco_nets.txt w]
foreach net $changed {
  puts $fh [$net getName]
}
close $fh

# Every touched net loses its wire and is routed again whole.
set torn 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
puts "eco: [llength $changed] nets changed ([dict size $created] new), $torn of them lose their wire: [join [lmap net $changed {$net getName}] { }]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $out/eco_global.odb

# DETAILED ROUTE
# In a session that starts from routed wires the router can drop the wire of a FIXED net that it
# meets while it mends its markers, so the trunk wires are plain routed wires while it runs.
set trunk_nets {}
dict for {net kind} [clock_tree_nets $block] {
  if {$kind eq "trunk"} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  set_wire_type $net ROUTED
}
proc route_markers {drc_file} {
  global block
  detailed_route -output_drc $drc_file -verbose 1
  set markers [drc_markers $drc_file]
  puts "eco: $markers routing violations"
  if {$markers} {
    write_db $::env(PNR_DIR)/eco_failed.odb
    error "eco: $markers routing violations, see $drc_file"
  }
}
route_markers $reports/eco_drc.rpt

# ANTENNAS
# A net keeps the antenna ratios of the input while its wires and pins are those of the input, so
# only the changed nets and those that the router rerouted are judged here. A broken net may be
# mended by a layer jump in its route, never by a diode, since a diode is a cell. On a routed block
# this version's repair_antennas -jumper_only finds the violation on the detailed wires but leaves
# the route as it is, so a judged net that still breaks a rule after one round fails the stage.
set changed_names [lmap net $changed {$net getName}]
proc rerouted_nets {} {
  global block wires_before changed_names
  set wires_after [wire_checksums $block]
  set rerouted {}
  dict for {name checksum} $wires_before {
    if {$name ni $changed_names && (![dict exists $wires_after $name] || [dict get $wires_after $name] != $checksum)} {
      lappend rerouted $name
    }
  }
  return $rerouted
}

set flow(eco_antenna_rounds) 1
for {set round 0} {1} {incr round} {
  check_antennas -report_file $reports/eco_antenna_$round.rpt
  set broken [antenna_nets $reports/eco_antenna_$round.rpt]
  set judged [concat $changed_names [rerouted_nets]]
  set ours {}
  set kept {}
  foreach name $broken {
    if {$name in $judged} {
      lappend ours $name
    } else {
      lappend kept $name
    }
  }
  puts "eco: antenna round $round, [llength $ours] changed or rerouted nets break a rule: [join $ours { }]"
  if {[llength $ours] == 0} {
    break
  }
  if {$round == $flow(eco_antenna_rounds)} {
    error "eco: [llength $ours] nets still break an antenna rule after $round rounds of layer jumps"
  }
  repair_antennas -jumper_only -iterations 1 -ratio_margin $flow(antenna_margin)
  set moved [manifest_differences $cells_before [cell_manifest $block]]
  if {[llength $moved]} {
    error "eco: the antenna repair changed cells: [join [lrange $moved 0 9] {; }]"
  }
  route_markers $reports/eco_drc_$round.rpt
}
puts "eco: [llength $kept] nets with the input's wires and pins break an antenna rule, as on the input: [join $kept { }]"

# RESULT CHECKS
# No cell may be added, removed, moved, turned or resized, fill and diodes included, and every
# trunk net stays wired on the trunk layers.
set differences [manifest_differences $cells_before [cell_manifest $block]]
if {[llength $differences]} {
  error "eco: [llength $differences] cells differ from the input: [join [lrange $differences 0 19] {; }]"
}
puts "eco: [dict size $cells_before] cells, each with the master, location and orientation of the input"

# The final stage checks the spares against the table written here, so only the spares that the
# change took may differ from the input's.
set spares_after [spare_table $block]
set fh [open $reports/eco_spares_after.csv w]
puts $fh [join $spares_after \n]
close $fh
set differing {}
foreach line $spares_after old $spares_before {
  if {$line ne $old} {
    lappend differing [lindex [split $line ,] 0]
  }
}
set taken [lmap binding [dict values $bound] {[lindex $binding 1] getName}]
if {[lsort $differing] ne [lsort $taken]} {
  error "eco: spares changed: [lsort $differing], against the taken [lsort $taken]"
}

set unwired [report_unwired $trunk_nets "after the change"]
report_trunk_layers $trunk_nets $reports/eco_trunks.rpt
set strays 0
foreach net $trunk_nets {
  dict for {layer length} [wire_length_by_layer [list $net]] {
    if {$layer ni $rule(clock_trunk_layers) && $length > 0} {
      incr strays
    }
  }
  set_wire_type $net FIXED
}
if {[llength $unwired] || $strays} {
  error "eco: [llength $unwired] trunk nets without wire and $strays off the trunk layers"
}

set lost {}
set rerouted {}
foreach name [rerouted_nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend lost $name
  } else {
    lappend rerouted $name
  }
}
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend lost [$net getName]
  }
}
if {[llength $lost]} {
  error "eco: [llength $lost] nets without wire after the route: [join [lrange $lost 0 19] { }]"
}
set fh [open $reports/eco_rerouted.rpt w]
puts $fh [join $rerouted \n]
close $fh
puts "eco: [llength $rerouted] other nets were rerouted by the router around the change, see $reports/eco_rerouted.rpt"

write_db $out/eco_routed.odb
