set corner $::env(SKEW_CORNER)
set odb $::env(SKEW_ODB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir [expr {[info exists ::env(CHECKS_OUT)] ? $::env(CHECKS_OUT) : "build/checks"}]/skew
set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/fdmd"}]
file mkdir $out_dir

# LIBRARIES
# Standard cells and SRAMs are characterized at slightly different fast temperatures.
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_db $odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set sram_masters [$master getName] 1
  }
}
foreach master [dict keys $sram_masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/fdmd_func.sdc
# Arrivals are compared without the OCV derates, which would add 5% of each latency difference.
unset_timing_derate
set spef_files [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]
if {[llength $spef_files] == 1} {
  read_spef [lindex $spef_files 0]
  set parasitics [lindex $spef_files 0]
} elseif {[llength [glob -nocomplain $signoff_dir/parasitics/*.spef]]} {
  error "$signoff_dir/parasitics holds SPEF files, but not exactly one for the $corner corner"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "skew $corner: database $odb, parasitics $parasitics"

# ARRIVALS
# Every register and SRAM clock pin of a domain, by the latest rising arrival of its clock.
proc spread {clock} {
  global out_dir corner
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pins on $clock"
  }
  set handle [open $out_dir/${clock}_$corner.txt w]
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= -1e30 || $arrival >= 1e30} {
      error "[get_full_name $pin] has no clock arrival ($arrival)"
    }
    puts $handle [format "%.4f %s" $arrival [get_full_name $pin]]
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  close $handle
  return [list [llength $pins] [expr {[lindex $high 0] - [lindex $low 0]}] $low $high]
}

# Every SRAM must be among the core-domain sinks.
set core_cells {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set sram_cells {}
foreach inst $macros {
  dict set sram_cells [get_full_name [get_cells [$inst getName]]] 1
  if {![dict exists $core_cells [get_full_name [get_cells [$inst getName]]]]} {
    error "SRAM [$inst getName] has no clock pin on core_clk"
  }
}

foreach clock {core_clk ctl_clk} {
  lassign [spread $clock] count width low high
  puts [format "skew %s %s: %.3f ns over %d clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
    $corner $clock $width $count {*}$low {*}$high]
}

# The SRAM branches are planned early, so the spread of the flops alone is shown beside the figure.
set flop_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![dict exists $sram_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
puts [format "skew %s core_clk flops alone: %.3f ns over %d clock pins" $corner \
  [expr {[lindex $flop_arrivals end] - [lindex $flop_arrivals 0]}] [llength $flop_arrivals]]
