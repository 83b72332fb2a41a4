source flow/settings.tcl
source $::env(RULES)

# ABSTRACT
# A fresh session reads the kit's technology LEF and the abstract alone, as the chip's router does.
set abstract $::env(VIEWS_LEF)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $abstract
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $flow(top)]
if {$master eq "NULL"} {
  error "views: no macro $flow(top) in $abstract"
}
set layer [$tech findLayer $rule(reserved_layer)]
set wire_width [expr {round($rule(reserved_wire_width) * $units)}]
set half_wire [expr {$wire_width / 2}]
set pitch [expr {round($rule(reserved_pitch) * $units) * $rule(reserved_every)}]
set origin [expr {round($rule(reserved_offset) * $units)}]
set track_count [expr {([$master getHeight] - $origin) / $pitch + 1}]
set failures 0

# SUPPLY PINS
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  puts "supply pin $supply on [expr {[llength $layers] ? $layers : "no layer"}]"
  if {$layers ne "TopMetal1"} {
    incr failures
  }
}

# RESERVED TRACKS
# A minimum-width wire runs along every reserved track over the whole block. Each Metal5 shape of
# the abstract must keep the kit's spacing from it, for the width the LEF gives the shape
# (DESIGNRULEWIDTH where set) and, for comparison, for the shape's own width.
set shapes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDesignRuleWidth]]
  }
}
set obstruction_count [llength $shapes]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list "pin [$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDesignRuleWidth]]
      }
    }
  }
}
if {!$obstruction_count} {
  puts "views: no $rule(reserved_layer) obstruction in $abstract"
  incr failures
}
set without_rule_width 0
foreach reading {written own} {
  set violations 0
  set margin ""
  foreach shape $shapes {
    lassign $shape kind x0 y0 x1 y1 rule_width
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$reading eq "written" && $rule_width > 0} {
      set width $rule_width
    } elseif {$reading eq "written"} {
      incr without_rule_width
    }
    set spacing [$layer getSpacing [expr {max($width, $wire_width)}] [expr {$x1 - $x0}]]
    set first [expr {max(0, int(floor(double($y0 - $spacing - $half_wire - $origin) / $pitch)))}]
    for {set index $first} {$index < $track_count} {incr index} {
      set track [expr {$origin + $index * $pitch}]
      if {$track - $half_wire - $spacing >= $y1} {
        break
      }
      set gap [expr {max($y0 - $track - $half_wire, $track - $half_wire - $y1)}]
      if {$margin eq "" || $gap - $spacing < $margin} {
        set margin [expr {$gap - $spacing}]
      }
      if {$gap < $spacing} {
        incr violations
        if {$reading eq "written" && $violations <= 10} {
          puts [format "VIOLATION %s (%.3f %.3f) (%.3f %.3f) is %.3f um from the wire on the reserved track at %.3f um, %.3f um needed" \
            $kind [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] \
            [expr {double($y1) / $units}] [expr {double($gap) / $units}] [expr {double($track) / $units}] \
            [expr {double($spacing) / $units}]]
        }
      }
    }
  }
  set count($reading) $violations
  puts [format "%-7s width: %d reserved tracks, %d %s shapes (%d obstructions), %d violations, smallest margin %.3f um" \
    $reading $track_count [llength $shapes] $rule(reserved_layer) $obstruction_count $violations \
    [expr {double($margin) / $units}]]
}
set failures [expr {$failures + $count(written)}]
puts "views: [expr {$failures ? "FAIL" : "PASS"}] $abstract, a minimum-width wire on every reserved track is\
  [expr {$count(written) ? "not " : ""}]legal as the abstract is written, with $without_rule_width\
  $rule(reserved_layer) shapes read at their own width"
if {$failures} {
  exit 1
}
