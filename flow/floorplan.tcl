source flow/settings.tcl
source $::env(RULES)
source flow/procs.tcl
set_thread_count $::env(THREADS)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $flow(sram_masters) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
source flow/libs.tcl
read_verilog $::env(NETLIST)
link_design $flow(top)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN REPLACEMENT
# Each flop is rebuilt as its scan twin with the same name and nets. The scan pins stay open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $rule(scan_twin) $plain]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $rule(scan_twin) $plain]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
set scan_flops [llength [scan_flop_insts $block]]
puts "floorplan: $swapped flops replaced, $scan_flops scan flops"

# OUTLINE
# The core was sized once, at RTL freeze, and is fixed since. Only the utilization that the netlist
# reaches in it is reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[$lib findSite $flow(site)] ne "NULL"} {
    set site [$lib findSite $flow(site)]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width $flow(core_width)
set core_height $flow(core_height)
if {[dbu $core_width] % [dbu $site_width] || [dbu $core_height] % [dbu $row_height]} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
set core_x0 $flow(margin_x)
set core_y0 $flow(margin_y)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $flow(margin_x)}]
set die_y1 [expr {$core_y1 + $flow(margin_y)}]

initialize_floorplan -site $flow(site) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $flow(track_pitch_x) -y_offset 0 -y_pitch $flow(track_pitch_y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# The reserved Metal5 tracks are left out of the track grid, so the router only sees the three
# tracks between them. Obstructions on the reserved tracks follow with the power grid.
set m5 [[$db getTech] findLayer $rule(reserved_layer)]
set grid [$block findTrackGrid $m5]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m5]
set step_x [dbu $flow(track_pitch_x)]
$grid addGridPatternX 0 [expr {[dbu $die_x1] / $step_x + 1}] $step_x
set pitch [dbu $rule(reserved_pitch)]
set period [expr {$pitch * $rule(reserved_every)}]
for {set i 1} {$i < $rule(reserved_every)} {incr i} {
  set first [expr {[dbu $rule(reserved_offset)] + $i * $pitch}]
  $grid addGridPatternY $first [expr {([dbu $die_y1] - $first) / $period + 1}] $period
}

# MACROS
set chn [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist {u_chan*u_chn*u_macro}]
set fft1 [find_macro $block RM_IHPSG13_2P_256x16_c2_bm_bist {u_fft*u_fft1*u_macro}]
set fft2 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist {u_fft*u_fft2*u_macro}]
set tbl [find_macro $block RM_IHPSG13_1P_256x64_c2_bm_bist {u_carrier*u_tbl*u_macro}]
foreach row {0 1 2} {
  set tile_a($row) [find_macro $block RM_IHPSG13_1P_512x64_c2_bm_bist "u_tile*u_ta${row}*u_macro"]
  set tile_b($row) [find_macro $block RM_IHPSG13_1P_512x64_c2_bm_bist "u_tile*u_tb${row}*u_macro"]
}

# Rows from the south edge: tile row 0 with its pins up, channel CH0, tile row 1 with its pins down,
# tile row 2 back to back with it and its pins up, channel CH1, then the north row with its pins down.
set tile_width [macro_width $tile_a(0)]
set tile_height [macro_height $tile_a(0)]
set tile_b_column [expr {$core_width - $tile_width}]
set tile_gap [expr {$tile_b_column - $flow(column_tile_a) - $tile_width}]
if {$tile_gap < $flow(min_tile_gap)} {
  error [format "floorplan: gap between the tile columns is %.2f um, the minimum is %.2f um" $tile_gap $flow(min_tile_gap)]
}
set row1_y [expr {$tile_height + $flow(channel_height)}]
set row2_y [expr {$row1_y + $tile_height + $flow(back_to_back_gap)}]

foreach row {0 1 2} orient {MX R0 MX} y [list 0 $row1_y $row2_y] {
  place_in_core $tile_a($row) $flow(column_tile_a) $y $orient
  place_in_core $tile_b($row) $tile_b_column $y $orient
}
place_in_core $fft2 0 [expr {$core_height - [macro_height $fft2]}] R0
place_in_core $fft1 $flow(column_fft1) [expr {$core_height - [macro_height $fft1]}] R0
place_in_core $tbl [expr {$core_width - [macro_width $tbl]}] [expr {$core_height - [macro_height $tbl]}] R0

# A core too narrow for CHN beside the tile columns puts CHN in the north instead, below FFT2 with its
# pins up, so that the channelizer and the FFT share the channel between the two.
if {$core_width >= $flow(min_core_width)} {
  set chn_row south
  place_in_core $chn 0 0 MX
} else {
  set chn_row north
  set chn_y [expr {$core_height - [macro_height $fft2] - $flow(channel_height) - [macro_height $chn]}]
  place_in_core $chn 0 $chn_y MX
}
puts "floorplan: CHN in the $chn_row row, tile column gap [format %.2f $tile_gap] um"

set macros [list $chn $fft1 $fft2 $tbl]
foreach row {0 1 2} {
  lappend macros $tile_a($row) $tile_b($row)
}
check_macros $block $macros

# KEEP-OUTS
cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)
set lower [$tile_a(1) getBBox]
set upper [$tile_a(2) getBBox]
create_blockage -region [list [um [$lower xMin]] [um [$lower yMax]] $core_x1 [um [$upper yMin]]]

# PINS
set_io_pin_constraint -pin_names [ports_matching $block [dict get $flow(pin_side) west]] \
  -region [format "left:%.2f-%.2f" [expr {$die_y1 / 2 - $flow(west_span) / 2}] [expr {$die_y1 / 2 + $flow(west_span) / 2}]]

# The tile stream leaves east from CH0 and CH1, past the stack of T_B1 and T_B2.
set ch0_y0 [expr {$core_y0 + $tile_height + $flow(macro_halo)}]
set ch1_y1 [expr {[um [[$tbl getBBox] yMin]] - $flow(macro_halo)}]
set_io_pin_constraint -pin_names [ports_matching $block [dict get $flow(pin_side) east]] \
  -region [format "right:%.2f-%.2f" $ch0_y0 $ch1_y1]

set gap_x0 [expr {[um [[$fft1 getBBox] xMax]] + $flow(macro_halo)}]
set gap_x1 [expr {[um [[$tbl getBBox] xMin]] - $flow(macro_halo)}]
set middle [expr {$die_x1 / 2}]
if {$middle < $gap_x0 + 10 || $middle > $gap_x1 - 10} {
  error "floorplan: the middle of the north edge is not in the pin gap between FFT1 and TBL"
}
set north [ports_matching $block [dict get $flow(pin_side) north]]
set north_free {}
foreach port $north {
  if {$port ni $flow(clock_ports)} {
    lappend north_free $port
  }
}
set_io_pin_constraint -pin_names $north_free -region [format "top:%.2f-%.2f" $gap_x0 $gap_x1]

set layer_width [um [[[$db getTech] findLayer $flow(clock_pin_layer)] getWidth]]
foreach port $flow(clock_ports) offset {-2.4 2.4} {
  place_pin -pin_name $port -layer $flow(clock_pin_layer) -location [list [expr {$middle + $offset}] $die_y1] \
    -pin_size [list $layer_width [expr {2 * $layer_width}]] -force_to_die_boundary
}
set stack_y0 [expr {[um [[$tile_b(1) getBBox] yMin]] - $flow(macro_halo)}]
set stack_y1 [expr {[um [[$tile_b(2) getBBox] yMax]] + $flow(macro_halo)}]
place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical) \
  -exclude [format "right:%.2f-%.2f" $stack_y0 $stack_y1]

# REPORT
file mkdir $::env(PNR_DIR)/reports
set fh [open $::env(PNR_DIR)/reports/1_floorplan.rpt w]
puts $fh [format "die            %.2f x %.2f um" $die_x1 $die_y1]
puts $fh [format "core           %.2f x %.2f um (aspect %.4f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $fh [format "cell area      %.1f um2 (%d scan flops)" $cell_area $scan_flops]
puts $fh [format "macro area     %.1f um2" $macro_area]
puts $fh [format "utilization    %.2f %%" [expr {100 * $utilization}]]
puts $fh "CHN row        $chn_row"
puts $fh [format "tile gap       %.2f um" $tile_gap]
foreach inst $macros {
  set box [$inst getBBox]
  puts $fh [format "%-32s %-32s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $fh

write_db $::env(PNR_DIR)/1_floorplan.odb
