# SHORT REPEATERS IN LATE BRANCHES
# The gap detours leave the tile address and capture registers in channel CH0 later than any other
# core_clk pin. A buffer that drives a single load over a short wire adds only its own delay, so in
# every branch that is still late the lowest such buffer is taken out, unless a pin below it would
# then come before the earliest pin of the tree, or its input net would then drive both a clock stage
# and clock pins. Long-wire buffers stay, because the wire would move
# to the stage above. Nets that the step above changed keep their old extracted parasitics, so the
# pins they gained are timed without wire and look early.
proc clock_stage_input {inst} {
  global flow
  if {[[$inst getMaster] getName] eq $flow(clock_gate_master)} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return ""
}

set late_spread 0.48                      ;# core-domain spread aimed at, slow corner
set repeat_length 200.0                   ;# um, longest output wire of a buffer that is taken out
set arrivals [dict get [clock_arrivals] $slow core_clk]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
array unset ::sink_range
sink_range [[$block findBTerm core_clk] getNet] $arrivals
set repeaters [dict create]
set upsizes [dict create]
set strongest [lindex $flow(cts_buffers) end]
dict for {pin time} $arrivals {
  if {$time <= $earliest + $late_spread} {
    continue
  }
  set inst [pin_inst $pin]
  set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  while {[set driver [net_driver $net]] ne "" && [clock_stage $driver]} {
    set input [clock_stage_input $driver]
    if {$input eq ""} {
      break
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {$master in $flow(cts_buffers) && $master ne $strongest && [info exists ::sink_range($name)]
        && [lindex $::sink_range($name) 0] > $earliest + $late_spread} {
      dict set upsizes $name 1
    }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends [$iterm getAvgXY]
    }
    if {[single_stage [$driver getMaster]] && [llength $ends] == 2 && [info exists ::sink_range($name)]} {
      lassign [lindex $ends 0] found x0 y0
      lassign [lindex $ends 1] found x1 y1
      set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      lassign $::sink_range($name) low high
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set output $iterm
        }
      }
      set delay [expr {[pin_arrival "$name/[[$output getMTerm] getName]" $slow] -
                       [pin_arrival "$name/[[$input getMTerm] getName]" $slow]}]
      if {$length <= $repeat_length && $low - $delay >= $earliest && ![removal_mixes $driver]} {
        dict set repeaters $name [list $delay $length]
        break
      }
    }
    set net [$input getNet]
  }
}

# A buffer below another one that is also taken out is kept, so that no branch loses two delays.
dict for {name entry} $repeaters {
  set net [[clock_stage_input [$block findInst $name]] getNet]
  while {[set driver [net_driver $net]] ne "" && [clock_stage $driver]} {
    if {[dict exists $repeaters [$driver getName]]} {
      dict unset repeaters $name
      break
    }
    set net [[clock_stage_input $driver] getNet]
  }
}

dict for {name entry} $repeaters {
  lassign $entry delay length
  set buffer [$block findInst $name]
  foreach iterm [$buffer getITerms] {
    switch -- [$iterm getIoType] {
      INPUT { set input [$iterm getNet] }
      OUTPUT { set output [$iterm getNet] }
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict set removals $name $delay
  puts [format "eco: %s taken out of a late clock branch, %.3f ns over %.0f um" $name $delay $length]
}

# Every weaker buffer on a late branch whose loads are all late, up to the repeater taken out, is
# given the strongest clock buffer. A gap buffer then drives its long wire into the channel about
# 40 ps faster, which the repeater alone left short on the branch under the tile stacks.
foreach name [dict keys $upsizes] {
  if {[dict exists $repeaters $name]} {
    continue
  }
  set old [[[$block findInst $name] getMaster] getName]
  replace_cell $name $strongest
  puts "eco: $name in a late clock branch resized from $old to $strongest"
}

# EARLY LEAVES
# The tree is balanced on placement estimates, and once routed a branch can stay late with nothing
# short left to take out of it (the tile capture registers under the stacks, 0.2 ns past the rest in
# signoff-15). Every leaf net with a register before a floor early_spread below the latest pin then
# gets the fewest buffers in front of its registers that bring them up to the floor, and so does
# every SRAM clock pin before it. Only the early clusters move, so the mean arrival rises little.
# This is done once, since the new nets have no extracted wires until the round is routed. The
# buffers are made in the repair below, once the incremental route has started.
set early_spread 0.53                     ;# of the 0.6 ns target, slow corner
set arrivals [dict get [clock_arrivals] $slow core_clk]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set ceiling [expr {$latest - $flow(balance_margin)}]
set floor [expr {$latest - $early_spread}]
set added 0
set early_leaves {}
dict for {net kind} [clock_tree_nets $block] {
  if {$kind ne "leaf"} {
    continue
  }
  set sinks {}
  set times {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "INPUT" && [dict exists $arrivals $pin]} {
      lappend sinks $iterm
      lappend times [dict get $arrivals $pin]
    }
  }
  if {[llength $sinks] == 0 || [tcl::mathfunc::min {*}$times] >= $floor} {
    continue
  }
  set count [expr {min(int(ceil(($floor - [tcl::mathfunc::min {*}$times]) / $flow(balance_step))),
                       int(($ceiling - [tcl::mathfunc::max {*}$times]) / $flow(balance_step)))}]
  if {$count > 0} {
    lappend early_leaves [list $sinks $count]
    incr added $count
  }
}
puts [format "eco: %d buffers to delay %d clock clusters earlier than %.3f ns, latest pin %.3f ns" \
  $added [llength $early_leaves] $floor $latest]
