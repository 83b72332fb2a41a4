# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 with ten SRAMs and our own Yosys and OpenROAD flow driven by make. Release 2.0 is the 125 MHz speed grade and a drop-in for release 1.4.1, which is signed off at 117.5 MHz.

![Routed layout](runs/final.png)

The picture is the final database of run signoff-32 (below): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red. `runs/spares.png` shows where the spare cells of release 1.3 sat.

## Status

**Release 2.0 is not signed off. Release 1.4.1 (build commit ddabd05) remains the signed-off release.**

The current layout of release 2.0 is signoff-32, `make signoff THREADS=8` from a fresh clone of e536983 with an empty `build/`. It meets setup and hold at 8.0 ns at every corner in both modes, and every project check passes, but the sign-off command fails one check, the clock pin slew at the typical corner: `u_tile.ram_addr[2][7]_reg/CLK` reads 189.82 ps against 150 ps, in `func` and in `shift`. The other register on the same net, `u_tile.ram_addr[2][0]_reg`, sits at the limit (sign-off counts it within 150 ps, and our own typical-corner read of the same SPEF gives 150.3 ps), and every other register clock pin is within 135 ps. The verdict is SIGNOFF FAIL with 28 checks passed. `tb/pending` lists the item with its figure.

The cause is the first ECO round's late-branch step. It took two single-load gap buffers out and left their registers, one in CH0 and one in the tile gap, on a net in CH1 that also drives a leaf buffer. That net is a trunk now, so it was routed on Metal4 and Metal5 and judged by the rule check (0 violations), but its pin slew was 0.305 ns at the slow corner, and the strongest buffer of the last round brought it to 0.229 ns. Commit a8e3aeb makes that step keep a buffer whose removal would mix its input net, as the two trims already do. Its clean run, signoff-33, kept both gap buffers, and on the extraction after its first ECO round our own typical-corner read of the register clock pins gave at most 137.8 ps, where signoff-32 read 217.2 ps at the same stage. That run was stopped in its ECO stage when this session had to end, so it gives no sign-off figure.

This layout also holds three changes asked of release 2.0:

- Clock nets that drive a further clock stage are trunks, routed in the trunk pass and judged by the rule check, and the tree stage gives the clock pins of any net that drives both a leaf buffer of their own (`runs/mixed-clock-nets.rst`). The rule check of 047cc9c passed a bad input with such a net, and the changed check fails it with 14 trunk violations.
- The run end is registered from the flush end in `fdmd_csr`, so a core reset never sets `RUN_END`, whatever the order of the reset tree (design review G2, `runs/run-end.rst`). The bench, coverage and mutant checks pass on it.
- The route through the tile gap. The new netlist placed more tile logic in the gap beside the stacked rows, and the first clean run stopped at global route at -3.364 ns. Metal2 is now held back 45% for global routing instead of 65%, clock pins in the gap get gap buffers per side of the stacks, and the route stage repairs once more after its incremental routes (`runs/tile-gap-route.rst`).

The figures below come from signoff-32. Its checkout was moved to 5c78a56 during the ECO stage, so its sign-off step read `tb/pending` of that commit, which was then empty. Between e536983 and 5c78a56 only `tb/pending`, run records and a bad-input script changed, none of them a build input.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | `core_clk` 8.0 ns (goal `period_ns` at most 8.0), `ctl_clk` 16.0 ns, 5% OCV, 0.26 ns setup and 50 ps hold uncertainty | 8.0 ns and 16.0 ns in the constraints; goal met | signoff-32 |
| Setup, `func` | slack >= 0 | +0.230 ns slow, +1.520 ns typical, +2.249 ns fast; TNS 0 at every corner | signoff-32 |
| Hold, `func` | slack >= 0 | +0.187 ns slow, +0.099 ns typical, +0.046 ns fast | signoff-32 |
| Setup / hold, `shift` | slack >= 0 | +2.431 ns slow setup; hold +0.187 ns slow, +0.046 ns fast | signoff-32 |
| Clock pin slew, typical | at most 150 ps (sign-off) | **189.82 ps** on one pin, `u_tile.ram_addr[2][7]_reg/CLK`; listed in `tb/pending` | signoff-32 |
| Throughput | `cycles_per_line` at most 256 | 256, bench at 8.0 ns | signoff-32 |
| Bench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 16 of 16 items with `test=run_end`; 100% of lines, 99.3% of branches; 29 of 30 mutants and 20 of 20 control mutants caught | signoff-32 |
| Core-domain skew | 0.6 ns | 0.531 ns slow, 0.229 ns fast (own check on the sign-off parasitics) | signoff-32 |
| Clock power and insertion delay | `clock_power_mw` at most 18.0, `clock_latency_ns` at most 3.0 | 10.63 mW and 2.87 ns | signoff-32 |
| IR drop | 3% per rail | 0.233% (2.79 mV) on VDD, 0.198% on VSS, static, fed at the TopMetal1 pins | signoff-32 |
| Idle and load power, typical | idle at most 15% of load | 1.01 mW idle, 57.63 mW load, 1.75% (standard cells, bench at 8.0 ns; own check) | signoff-32 |
| Outline | 1.6:1, die at most 4,357,000 um2 | core 2600.64 x 1625.40 um, die 2631.36 x 1655.64 um (4,356,585 um2), as release 1.4.1 | signoff-32 |
| Drop-in | release 1.4.1's outline and pins | equal: 285 pins with 352 shapes and the 2631.36 x 1655.64 um outline of release 1.4.1's abstract (`flow/lef_compare.py` in `make views`) | signoff-32 |
| Utilization | 52% at the start | 51.90% in the floorplan report | signoff-32 |
| Cell count | about 32,000 cells planned | 49,266 cells without buffers and ties (the specification's planned size is corrected to 49,500), 68,712 placed, fill aside, 1,550 of them spares in 62 clusters | signoff-32 |
| Manufacturability rules | zero violations | 0 (trunks 0, padding 0, reserved tracks 0) | signoff-32 |
| Scan | every flop on a chain | 8 chains shift on their own clocks, 977 977 977 976 978 977 978 442 flops, 7,282 of 7,282 scan flops (own check) | signoff-32 |
| Electrical, DRC, LVS, antennas, routing | clean | no slew, capacitance or fanout violation; DRC 0; LVS clean (SRAMs as black boxes); antennas clean; 0 router violations | signoff-32 |

Before and after, release 2.0's first layout (signoff-28b, 047cc9c) against the current one (signoff-32):

| Figure | signoff-28b | signoff-32 |
|---|---|---|
| Setup, `func`, slow / typical / fast | +0.162 / +1.460 / +2.200 ns | +0.230 / +1.520 / +2.249 ns |
| Hold, `func`, slow / typical / fast | +0.210 / +0.123 / +0.050 ns | +0.187 / +0.099 / +0.046 ns |
| Worst setup path, slow | `tile_tready` to the readout's clock gate `_092623_/GATE` | `tile_tready` to the readout's clock gate `_092405_/GATE` |
| Cells without buffers and ties / placed cells | 49,392 / 68,722 | 49,266 / 68,712 |
| Start utilization / routed utilization | 51.90% / 54.93% | 51.90% / 54.99% |
| Cell area | 1,078,093 um2 | 1,080,608 um2 |
| Wire length | 3,284,998 um | 3,266,661 um |
| `clock_power_mw` / `clock_latency_ns` | 10.64 / 2.83 ns | 10.63 / 2.87 ns |
| Core skew, slow / fast | 0.584 / 0.276 ns | 0.531 / 0.229 ns |
| Worst clock pin slew, typical | 157.6 ps | 189.8 ps |
| Power, sign-off workload (standard cells and SRAMs) | 70.96 mW | 71.12 mW |
| Idle and load power, standard cells, typical | 1.05 / 57.42 mW, 1.83% | 1.01 / 57.63 mW, 1.75% |
| IR drop, worst rail | 0.214% | 0.233% |
| Spares | 1,475 in 59 clusters | 1,550 in 62 clusters, all free |

Worse than signoff-28b: the clock pin slew, the hold slack at every corner, the insertion delay (2.87 against 2.83 ns), the power and the IR drop. Better: setup at every corner and the core skew. Synthesis of the changed RTL gives 126 cells fewer.

Open items:

- The clock pin slew at the typical corner, above. The fix (a8e3aeb) needs a clean run to the end and a sign-off; signoff-33 was stopped in its ECO stage.
- `signoff run --release` was not run, since an item is open.
- The metal-only trial `eco/drop-saturate` and `eco/base.digest` belong to release 2.0's first layout: they name cells of signoff-28b's netlist and its GDS, and run at 047cc9c, whose `make signoff` rebuilds that layout. They do not apply to signoff-32. `runs/reset_lead.tcl` runs on release 1.4's database (a5be3b1) only.
- Carried from release 1.4.1: mutant 7 survives the mutant check; the metal-only stage cannot repair an antenna on a changed net; a change names the clock leaf and scan neighbours of each spare flop it takes; the stray congestion report fix rests on one run; `repair_antennas` frees held trunk cells, and the route stage parts trunk cells that it leaves overlapping.
- The tile assembly's hub logic sits between the six tile SRAMs in the gap beside the stacked rows, and the gap's upright tracks are near full in every placement so far. Placing the per-macro registers along the SRAM pin edges by script, which would take that logic out of the gap, has not been tried.

## Release

| Version | Built commit | Clean run | Verdict |
|---|---|---|---|
| 2.0 | e536983 (signoff-32) | signoff-32, `make signoff THREADS=8` | **not signed off**: SIGNOFF FAIL on `clocks` (clock pin slew at the typical corner, 1 pin), 28 checks passed; every project check passing |
| 2.0, first layout | 047cc9c flow (e4a70a4) | signoff-28 and signoff-28b | not signed off: SIGNOFF FAIL on `clocks` (157.59 ps, 1 pin), 28 checks passed |
| 1.4.1 | ddabd05 | signoff-27, `make signoff THREADS=8` | release 1.3 (`signoff/fdmd.toml`): SIGNOFF PASS (29 passed); release 1.4.1 (`signoff/fdmd_run_end.toml`): SIGNOFF PASS (30 passed); every project check passing on both layouts; `signoff run --release`: SIGNOFF PASS on each (release-6, 30 passed; release-7, 31 passed) |
| 1.4 | a5be3b1 | signoff-26, `make signoff THREADS=8` | SIGNOFF PASS (30 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (31 passed) |
| 1.3 | 53a1dcb | signoff-24, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.2 | 140bd24 | signoff-20, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.1 | 38f9576 | signoff-14, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.0 | ece7527 | signoff-10, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |

`.ci/run` (`make ci`) passed in 7 minutes 2 seconds from a fresh clone of e536983 with an empty `HOME`. Later commits change the ECO stage's late-branch step (a8e3aeb), a bad-input script, `tb/pending`, documents and run records.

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
