# LATE CLOCK BRANCHES AFTER THE ROUTED ROUNDS
# Sourced by the last ECO round, on the extraction of the route before it. The first round balances
# the tree on its own extraction, but its route and the hold cells of the next rounds can leave a
# branch later than the spread allows. In run speed-1 the subtree of u_tile.ram_addr[1], whose
# registers sit in channel CH0 and are reached through the tile gap, ended 0.61 ns after the
# earliest core_clk pin. While the spread is over trim_spread, every branch whose pins all arrive
# later than that after the earliest pin loses its lowest delay buffer with one load and a short
# wire, where no pin below would then come before the earliest and its input net would not drive
# both a clock stage and clock pins. Every weaker buffer that only late pins hang from gets the
# strongest clock buffer. Each change is made once, on the extraction, and the nets that it
# touches are routed again with the round's others. Feeding a late stage from
# the net above the stage that it shares, tried in run signoff-28, is not done: judged on the
# estimate, it moved 15 leaf buffers of the tile capture subtree and left the spread at 0.709 ns
# once routed, against 0.585 ns before.
set trim_spread 0.53                      ;# core-domain spread aimed at, slow corner
set trim_length 200.0                     ;# um, longest output wire of a buffer that is taken out
set slow [lindex [dict keys $flow(corners)] 0]
set strongest [lindex $flow(cts_buffers) end]
set trim_removed {}
set trim_resized {}
set trim_nets {}

proc trim_input {inst} {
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

proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Earliest and latest pin below every clock stage, in ::trim_range.
proc trim_range {net arrivals} {
  set low inf
  set high -inf
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_stage $inst]} {
      set output [clock_stage_output $inst]
      if {$output eq ""} {
        continue
      }
      set ::trim_range([$inst getName]) [trim_range $output $arrivals]
      lassign $::trim_range([$inst getName]) below_low below_high
    } else {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set below_low [dict get $arrivals $pin]
      set below_high $below_low
    }
    set low [expr {min($low, $below_low)}]
    set high [expr {max($high, $below_high)}]
  }
  return [list $low $high]
}

set arrivals [dict get [clock_arrivals] $slow core_clk]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "eco: core_clk spread %.3f ns at the slow corner, %.3f to %.3f ns" [expr {$latest - $earliest}] $earliest $latest]
if {$latest - $earliest > $trim_spread} {
  array unset ::trim_range
  trim_range [[$block findBTerm core_clk] getNet] $arrivals
  set removals [dict create]
  set upsizes [dict create]
  dict for {pin time} $arrivals {
    if {$time <= $earliest + $trim_spread} {
      continue
    }
    set inst [pin_inst $pin]
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    set taken 0
    while {[set driver [net_driver $net]] ne "" && [clock_stage $driver]} {
      set input [trim_input $driver]
      if {$input eq ""} {
        break
      }
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if {![info exists ::trim_range($name)] || [lindex $::trim_range($name) 0] <= $earliest + $trim_spread} {
        break
      }
      if {$master in $flow(cts_buffers) && $master ne $strongest} {
        dict set upsizes $name 1
      }
      set ends {}
      foreach iterm [$net getITerms] {
        lappend ends [$iterm getAvgXY]
      }
      if {!$taken && [single_stage [$driver getMaster]] && [llength $ends] == 2} {
        lassign [lindex $ends 0] found x0 y0
        lassign [lindex $ends 1] found x1 y1
        set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set output [trim_output $driver]
        set delay [expr {[pin_arrival "$name/[[$output getMTerm] getName]" $slow] -
                         [pin_arrival "$name/[[$input getMTerm] getName]" $slow]}]
        if {$length <= $trim_length && [lindex $::trim_range($name) 0] - $delay >= $earliest && ![removal_mixes $driver]} {
          dict set removals $name [list $delay $length]
          set taken 1
        }
      }
      set net [$input getNet]
    }
  }

  # A buffer below another one that is also taken out is kept, so that no branch loses two delays.
  dict for {name entry} $removals {
    set net [[trim_input [$block findInst $name]] getNet]
    while {[set driver [net_driver $net]] ne "" && [clock_stage $driver]} {
      if {[dict exists $removals [$driver getName]]} {
        dict unset removals $name
        break
      }
      set net [[trim_input $driver] getNet]
    }
  }

  dict for {name entry} $removals {
    lassign $entry delay length
    set buffer [$block findInst $name]
    set input [[trim_input $buffer] getNet]
    set output [[trim_output $buffer] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend trim_removed $name
    lappend trim_nets $input
    puts [format "eco: %s taken out of a late clock branch, %.3f ns over %.0f um" $name $delay $length]
  }
  foreach name [dict keys $upsizes] {
    if {[dict exists $removals $name]} {
      continue
    }
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    replace_cell $name $strongest
    lappend trim_resized $inst
    puts "eco: $name in a late clock branch resized from $old to $strongest"
  }
  set arrivals [dict get [clock_arrivals] $slow core_clk]
  puts [format "eco: core_clk spread %.3f ns estimated after the trim, new wires not yet extracted" \
    [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
}
puts "eco: [llength $trim_removed] clock buffers taken out and [llength $trim_resized] resized in late branches"
