include = "signoff/fdmd.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "ctl_clk"]]

[vars]
stage = "6_final"

[files]
synth = "build/synth/fdmd.v"
odb = "build/pnr/$stage.odb"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdmd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL has the scan ports with scan_out tied low"

[power]
workload = "test=workload"

# The checks inside the design are bound in from a bench of their own, since the design check
# keeps the main bench at the ports. It counts for the coverage and mutant checks.
[[extra_bench]]
top = "fdmd_check_tb"
files = ["tb/fdmd_tb.sv", "tb/fdmd_check_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=idle",
  "+test=binning",
  "+test=core_reset",
  "+test=ctl_reset",
  "+test=table",
  "+test=registers",
  "+test=stalls",
  "+test=stop",
  "+test=phase",
  "+test=config",
  "+test=run_end"
]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage1_reg", "u_core_rst.stage2_reg", "u_core_clr.stage1_reg"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously; it reaches only the core reset synchronizer and the two-flop synchronizer of the synchronous core clear"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_rst.stage1_reg", "u_ctl_rst.stage2_reg", "u_ctl_clr.stage1_reg"]
modes = ["func"]
reason = "ctl_rst_n asserts asynchronously; it reaches only the control reset synchronizer and the two-flop synchronizer of the synchronous control clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in scan test, test_mode bypasses both reset synchronizers so that the tester drives the resets directly; the resets are held inactive while shifting"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and the protection bits are accepted and ignored as the interface states"

[[goal]]
figure = "clock_power_mw"
max = 18.0

[[goal]]
figure = "clock_latency_ns"
max = 3.0

# Speed grade of release 2.0: core_clk at 125 MHz in func.
[[goal]]
figure = "period_ns"
max = 8.0
