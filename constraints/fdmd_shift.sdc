# CLOCKS
# The tester drives both clock ports at 20 MHz with aligned edges, so both clocks are timed together.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SHIFT MODE
# Test mode is held for the whole of scan test, which bypasses the reset synchronizers and holds the
# SRAMs idle.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set control_outside [at_mean_arrival ctl_clk]

# SCAN PORT
# scan_en is left free here, unlike in functional mode, so that its switch between shift and
# capture is timed at the tester's rate on every scan flop and clock gate of both chains' domains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 20.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 20.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$control_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$control_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$control_outside -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$control_outside -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$control_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$control_outside -min 0.0 [get_ports {scan_out[7]}]

# SAMPLE BUS AND TILE STREAM
set core_inputs [get_ports {smp_* tile_tready}]
set core_outputs [get_ports {tile_tdata[*] tile_tvalid tile_tlast tile_tuser[*]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# CONTROL PORT
set control_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
    axil_rdata[*] axil_rresp[*] ctl_irq}]
set_input_delay {*}$control_outside -max 20.0 $control_inputs
set_input_delay {*}$control_outside -min 0.0 $control_inputs
set_output_delay {*}$control_outside -max 20.0 $control_outputs
set_output_delay {*}$control_outside -min 0.0 $control_outputs

# RESETS
# Both resets assert asynchronously. In test mode they bypass the synchronizers and reach every flop
# and synchronous clear, so their release is bounded to one core period from the port itself, without
# the clock's insertion delay that the other port budgets start from.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ctl_clk 0.0 [get_ports ctl_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
# An asynchronous reset has no defined hold time against the clock.
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
