# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 with ten SRAMs and our own Yosys and OpenROAD flow driven by make. Release 2.0 is the 125 MHz speed grade and a drop-in for release 1.4.1, which is signed off at 117.5 MHz.

![Routed layout](runs/final.png)

The picture is the final database of run signoff-28b (release 2.0's best routed database, below): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red. `runs/spares.png` shows where the spare cells of release 1.3 sat.

## Status

**Release 2.0 is not signed off. Release 1.4.1 (build commit ddabd05) remains the signed-off release.**

Release 2.0 meets setup and hold at 8.0 ns at every corner in both modes, and every project check passes on its best routed database, but the sign-off command fails one check: the clock pin slew at the typical corner. One register clock pin, `u_tile.ram_addr[2][5]_reg/CLK`, reads 157.59 ps against the limit of 150 ps, in `func` and in `shift`. Its leaf net runs 810 um from an `sg13g2_buf_16` across the tile stacks. The ECO stage judges clock pin slew at the slow corner against 0.210 ns, on the assumption that the slow corner's slew is at least 1.48 times the typical one; on this long wire the pin read 0.208 ns slow, a ratio of 1.32. A split of that leaf onto a second buffer (signoff-28c) brought the pin under the limit but pushed a neighbouring long leaf of the tile registers from 146 to 161 ps, and was taken out again. The miss is listed in `tb/pending` with its figure, and with that list the command gives SIGNOFF OPEN on signoff-28b's database (29 passed, `clocks` open, `record` 16 of 16; run signoff-28b-open). `runs/speed-grade.rst` gives the runs, and the open items below give what is left.

Release 2.0 folds the run-end change of release 1.4.1 into `rtl/`, `tb/`, `model/` and `tests/cases/` (the bench and cases equal the locked copies), constrains `core_clk` at 8.0 ns and `ctl_clk` at 16.0 ns with the port budgets of release 1.4.1 in absolute nanoseconds, and keeps release 1.4.1's outline, die, pin positions and macro places. The placed trial at 8.0 ns met setup (+0.061 ns), so the RTL is release 1.4.1's without a change. Synthesis now runs without memory widening, which kept the RTL's register names. Release 1.4.1 is built from its commit with `git checkout ddabd05 && make signoff THREADS=8` (release commit a43e770).

The figures below come from signoff-28b: `make signoff THREADS=8` from a fresh clone of 4628681 with an empty `build/` (signoff-28), whose last ECO round was run again at e4a70a4 in a copy of its build folder and continued by `make signoff`. The flow scripts of e4a70a4 equal those of main. The power and four-state checks were then run again at 40e2b19, which runs their benches at 8.0 ns, and the views after them. A single uninterrupted clean run of main has not been made.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | `core_clk` 8.0 ns (goal `period_ns` at most 8.0), `ctl_clk` 16.0 ns, 5% OCV, 0.26 ns setup and 50 ps hold uncertainty | 8.0 ns and 16.0 ns in the constraints; goal met | signoff-28b |
| Setup, `func` | slack >= 0 | +0.162 ns slow, +1.460 ns typical, +2.200 ns fast; TNS 0 at every corner | signoff-28b |
| Hold, `func` | slack >= 0 | +0.210 ns slow, +0.123 ns typical, +0.050 ns fast | signoff-28b |
| Setup / hold, `shift` | slack >= 0 | +1.676 ns slow setup; hold +0.210 ns slow, +0.070 ns fast | signoff-28b |
| Clock pin slew, typical | at most 150 ps (sign-off) | **157.59 ps** on one pin, `u_tile.ram_addr[2][5]_reg/CLK`; the next worst 146 ps; listed in `tb/pending` | signoff-28b |
| Throughput | `cycles_per_line` at most 256 | 256, bench at 8.0 ns | signoff-28b |
| Bench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 16 of 16 items with `test=run_end`; 100% of lines, 99.3% of branches; 96.7% of mutants and 100% of control mutants | signoff-28b |
| Core-domain skew | 0.6 ns | 0.584 ns slow, 0.276 ns fast (own check on the sign-off parasitics) | signoff-28b |
| Clock power and insertion delay | `clock_power_mw` at most 18.0, `clock_latency_ns` at most 3.0 | 10.64 mW and 2.83 ns | signoff-28b |
| IR drop | 3% per rail | 0.214% (2.57 mV), static, fed at the TopMetal1 pins | signoff-28b |
| Idle and load power, typical | idle at most 15% of load | 1.05 mW idle, 57.42 mW load, 1.83% (standard cells, bench at 8.0 ns; own check and views) | signoff-28b |
| Outline | 1.6:1, die at most 4,357,000 um2 | core 2600.64 x 1625.40 um, die 2631.36 x 1655.64 um (4,356,585 um2), as release 1.4.1 | signoff-28b |
| Drop-in | release 1.4.1's outline and pins | equal: 285 pins with 352 shapes and the 2631.36 x 1655.64 um outline of release 1.4.1's abstract (`flow/lef_compare.py` in `make views`) | signoff-28b |
| Utilization | 52% at the start | 51.90% in the floorplan report | signoff-28b |
| Cell count | about 32,000 cells planned | 49,392 cells without buffers and ties (the specification's planned size is corrected to 49,500), 68,722 placed, fill aside, 1,475 of them spares in 59 clusters | signoff-28b |
| Manufacturability rules | zero violations | 0 (trunks 0, padding 0, reserved tracks 0) | signoff-28b |
| Scan | every flop on a chain | 8 chains shift on their own clocks, 977 977 976 978 976 977 978 442 flops, 7,281 of 7,281 scan flops (own check) | signoff-28b |
| Electrical, DRC, LVS, antennas, routing | clean | no slew, capacitance or fanout violation; DRC 0; LVS clean (SRAMs as black boxes); 0 antenna nets; 0 router violations | signoff-28b |

Before and after, release 1.4.1 (signoff-27, change configuration) against release 2.0 (signoff-28b):

| Figure | Release 1.4.1, 8.51 ns | Release 2.0, 8.0 ns |
|---|---|---|
| Setup, `func`, slow / typical / fast | +0.506 / +1.880 / +2.655 ns | +0.162 / +1.460 / +2.200 ns |
| Hold, `func`, slow / typical / fast | +0.211 / +0.119 / +0.054 ns | +0.210 / +0.123 / +0.050 ns |
| Worst setup path, slow | `tile_tready` to the readout's clock gate `_092768_/GATE` | `tile_tready` to the readout's clock gate `_092623_/GATE` |
| Cells without buffers and ties / placed cells | 49,392 (patched copy) / 69,134 | 49,392 / 68,722 |
| Start utilization / routed utilization | 51.93% / 55.11% | 51.90% / 54.93% |
| Cell area | 1,085,597 um2 | 1,078,093 um2 |
| Wire length | 3,301,285 um | 3,284,998 um |
| `clock_power_mw` / `clock_latency_ns` | 10.64 / 2.79 ns | 10.64 / 2.83 ns |
| Core skew, slow / fast | 0.509 / 0.219 ns | 0.584 / 0.276 ns |
| Worst clock pin slew, typical | 122 ps | 157.6 ps |
| Power, sign-off workload (standard cells and SRAMs) | 67.56 mW | 70.96 mW |
| Idle and load power, standard cells, typical | 1.04 / 54.94 mW, 1.89% | 1.05 / 57.42 mW, 1.83% |
| IR drop, worst rail | 0.204% | 0.214% |
| Spares | 1,400 in 56 clusters (19 taken) | 1,475 in 59 clusters, all free |

Worse than release 1.4.1: setup at every corner (a period 0.51 ns shorter), the fast-corner hold (+0.050 against +0.054 ns), the core skew (0.584 against 0.509 ns, within 0.6 ns), the clock pin slew (over the limit on one pin), the insertion delay (2.83 against 2.79 ns), and the power and IR drop, which rise with the clock rate. The spare clusters follow the placement by rule, so there are 59 rather than 56.

Open items:

- The clock pin slew at the typical corner, above. The ECO stage judges clock pin slew at the slow corner only; a check at the typical corner, or a tree that drives loads across the tile stacks from the gap buffers as the tree stage intends, is the next step. `tb/pending` lists the two items.
- Release 2.0's figures come from a run whose last ECO round was repeated; a clean `make signoff` of the build commit is still to be run.
- The trim of late clock branches in the last ECO round changed nothing in signoff-28b, and its bypass rule, tried in signoff-28, made the spread worse and was removed (`runs/speed-grade.rst`).
- The metal-only trial `eco/drop-saturate` ran on signoff-28b's database (`runs/metal-eco-2.0.rst`) but was not signed off, and `eco/base.digest` was taken from signoff-28b's GDS.
- Carried from release 1.4.1: mutant 7 survives the mutant check; the metal-only stage cannot repair an antenna on a changed net; a change names the clock leaf and scan neighbours of each spare flop it takes; reset assertion is untimed (design review G2); the stray congestion report fix rests on one run; `repair_antennas` frees held trunk cells, and the route stage now parts trunk cells that it leaves overlapping.

## Release

| Version | Built commit | Clean run | Verdict |
|---|---|---|---|
| 2.0 | e4a70a4 flow (see Status) | signoff-28 and signoff-28b | **not signed off**: SIGNOFF FAIL on `clocks` (clock pin slew at the typical corner, 1 pin), 28 checks passed; SIGNOFF OPEN with `tb/pending` (29 passed); every project check passing |
| 1.4.1 | ddabd05 | signoff-27, `make signoff THREADS=8` | release 1.3 (`signoff/fdmd.toml`): SIGNOFF PASS (29 passed); release 1.4.1 (`signoff/fdmd_run_end.toml`): SIGNOFF PASS (30 passed); every project check passing on both layouts; `signoff run --release`: SIGNOFF PASS on each (release-6, 30 passed; release-7, 31 passed) |
| 1.4 | a5be3b1 | signoff-26, `make signoff THREADS=8` | SIGNOFF PASS (30 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (31 passed) |
| 1.3 | 53a1dcb | signoff-24, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.2 | 140bd24 | signoff-20, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.1 | 38f9576 | signoff-14, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.0 | ece7527 | signoff-10, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |

`signoff run --release` was not run for release 2.0, since an open item stands. `.ci/run` (`make ci`) passed in 5 minutes 45 seconds from a fresh clone of cfbee29 with an empty `HOME`; later commits change only documents.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU patch and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks, the case regeneration, synthesis and the flow through placement with the floorplan check, and the early sign-off of the placed database. `.ci/run` calls it. |
| `make synth` | Synthesis of `rtl/` to `build/synth/fdmd.v` (`CHAN_WIDTH` 14 by default) |
| `make place` | Floorplan, power grid, scan replacement, placement, spare cells and scan stitching to `build/pnr/3_place.odb` |
| `make cts`, `make route`, `make eco` | Clock tree to `build/pnr/4_cts.odb`; global route and repair (stops when setup at global route is worse than -0.3 ns), then the trunk nets alone on Metal4 and Metal5, then every other net with the trunk wires fixed, then the antenna rounds, then fill; the ECO stage on the routed database in four rounds: the first (late clock branches, the `ctl_clk` root chain against `core_clk`, slew and capacitance, setup, hold, antennas, buffers in front of early clock clusters, port pins) routes the block again, the second and third each repair what the extraction of the route before them shows and route only the nets that they changed, and the last gives drivers over a limit and clock drivers over the clock pin slew a stronger cell and takes late clock branches back (`flow/eco_skew_trim.tcl`) |
| `make gds`, `make views` | The final database, DEF, netlist and SPEF, the GDS, and the hand-off set in `build/pnr/views` (database, GDS, netlists, SPEF per corner, standalone mode SDCs, abstract LEF with the reserved Metal5 tracks open, Liberty per corner, rule-check and power reports, spare table; `doc/integration.rst`), which fails unless the abstract has release 1.4.1's outline and pins |
| `make signoff` | The whole build to GDS, then `signoff run signoff/fdmd.toml --record`, the project's checks and the hand-off views. Every part runs and any failure fails the target |
| `make checks` | The project's own checks: manufacturability rules, skew, idle power ratio, scan shift, four-state simulation (`tests/signoff/README.rst`) |
| `make metal-eco ECO=eco/NAME` | A metal-only change in the spare cells on `build/pnr/6_final.odb` (`ECO_ODB` names another), written to `build/eco/NAME` (integration notes, Metal-only changes), with its timing, rule check, the base-layer comparison of its GDS against the input's and the mask record of the layers that differ; `make metal-eco-synth ECO=eco/NAME` synthesizes the RTL with the change's patch |
| `make check-base-digest` | Compares the base layers of `build/pnr/6_final.gds` with the committed digest of release 2.0 (`eco/base.digest`) and fails on any difference; `make check-base-digest-bad` shows it failing on bad inputs, and `make base-digest` writes the digest |
| `make check-base-layers BASE_REF=... BASE_NEW=...` | Compares every layer below Metal1 and the contact layer of two GDS files; `make check-base-layers-bad` shows it, and the mask record, failing on bad inputs |
| `make check-lef-dropin-bad` | Shows the drop-in comparison of the abstract failing on an abstract one row taller, a moved pin and a missing pin |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` from the reference model; `make check-cases` runs it in a scratch folder and compares |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. `fdmd_tables_pkg.sv` is generated by `model/gen_tables.py`. |
| `tb/` | The self-checking top-level bench, the check bench that binds gate, SRAM, CHN, readout and run-end checks into the design, and the list of open bench items (`tb/pending`) |
| `model/` | The bit-exact reference model, the table generator and the case generator |
| `tests/cases/` | Bench inputs and expected outputs written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `abstract_1.4.1.json`, the outline and pins of release 1.4.1's abstract that `flow/lef_compare.py` wrote |
| `eco/` | Metal-only changes, each a change description and the RTL patch that it implements, and `base.digest`, the base layers of release 2.0 |
| `signoff/` | The sign-off configuration `fdmd.toml`, which includes the locked limits `fdmd.limits.toml` |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and a record of each run that decided something |
