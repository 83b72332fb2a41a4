# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 at 117.5 MHz with ten SRAMs and our own Yosys and OpenROAD flow driven by make.

![Routed layout](runs/final.png)

The picture is the final database of run signoff-27 (`make signoff` from a clean checkout of commit ddabd05, release 1.4.1): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red. `runs/spares.png` shows where the spare cells sit, and `runs/run-end.png` the spares that the run-end change takes and their new wires.

## Status

Main is on its way to release 2.0, a 125 MHz speed grade. The run-end change of release 1.4.1 is now part of the tree: `rtl/`, `tb/`, `model/` and `tests/cases/` are the patched copy of release 1.4.1 byte for byte, and `eco/run-end` and its configuration are gone. The figures below are release 1.4.1's until the 2.0 runs land. Release 1.4.1 is built from its commit with `git checkout ddabd05 && make signoff THREADS=8` (release commit a43e770, tag v1.4.1).

The signed-off design is release 1.4.1, build commit ddabd05, by run signoff-27, a `make signoff` at 8 threads from a clean checkout of that commit with an empty `build/` and an empty `signoff/pending`. It gives two verdicts, and both are SIGNOFF PASS:

- Release 1.3, the frozen design, by `signoff/fdmd.toml`: SIGNOFF PASS (29 checks passed), with all five project checks passing on its layout.
- Release 1.4.1, the run-end change made on it, by `signoff/fdmd_run_end.toml`: SIGNOFF PASS (30 checks passed, `frozen` among them), with all five project checks passing on the changed layout.

`signoff run --release` on each configuration gave SIGNOFF PASS as well: release-6 for release 1.3 (30 checks) and release-7 for release 1.4.1 (31 checks). `make ci` passes in about 7.5 minutes. Releases 1.4 (a5be3b1), 1.3 (53a1dcb), 1.2 (140bd24) and 1.1 (38f9576) stay buildable from their commits.

Release 1.4.1 has the function and the masks of release 1.4: `IRQ_STATUS` bit 3 `RUN_END` with its enable in `IRQ_ENABLE` bit 3, set when a run and its flush end (interface description, Registers), made after release 1.3 as a metal-only change in 19 of its spare cells and the metal and via layers alone. It holds the change in the form that the requirements give for an ECO:

- The frozen design is release 1.3. `rtl/`, `tb/`, `model/`, `tests/cases/`, `design.json` and the scripts of the base stages are those of 53a1dcb, `make synth` reads `rtl/` as it stands, and `signoff/fdmd.toml` is release 1.3's configuration. The rebuilt netlist and final DEF equal signoff-24's byte for byte, and `make check-base-digest` holds the rebuilt GDS to `eco/run-end/base-1.3.digest`, a digest of the base layers of signoff-24's GDS, before the change is made.
- `eco/run-end` holds the change: the netlist change in spare cells (`change.txt`), and the RTL, the bench, model and case generator, and the cases as three patches against the frozen tree. `make eco-source` applies them with `--fuzz=0` to a copy in `build/eco/run-end/source` and stops on a patch that does not fit. The cases travel in the patch, so the bench's inputs are fixed by the commit, and `make check-eco-cases` shows that the patched generator writes the same files.
- `make metal-eco ECO=eco/run-end` makes the change on the rebuilt database (`runs/run-end.rst`). It takes four spare flops and fifteen gates of clusters c26 and c27, adds and moves no cell, and puts each flop on a scan chain of its clock between two flops of its own clock leaf.
- `signoff/fdmd_run_end.toml` includes the same locked limits and judges the changed layout: `equiv` against the patched copy's synthesized netlist, `rtl` and the bench against the patched RTL and bench with the new case `test=run_end`, and `frozen` against the rebuilt release 1.3 database, which keeps ports, clock tree (the four taken flops excepted), placement, base layers, pins, pin order and outline. Its own goals are `clock_power_mw` at most 18.0 and `clock_latency_ns` at most 3.0, as for release 1.3, and no cell added, removed, resized or moved.
- The changed layout equals release 1.4's: every one of the 34 layers of its GDS equals signoff-26's GDS, and its database, DEF and netlist equal signoff-26's byte for byte. The mask record of the change lists the layers that differ from release 1.3's GDS: Metal1 to Metal5 and Via1 to Via4 (GDS layers 8/0, 10/0, 30/0, 50/0, 67/0, 19/0, 29/0, 49/0 and 66/0, drawing datatype only), 9 of the 34 layers in the file.

The change was designed twice. A design review of the first RTL, which sampled `RUNNING` on `ctl_clk`, showed that a run end is lost when `RUNNING` is low for a single core cycle between two runs, and the released RTL reports the run end as a core toggle, as the other core events cross (`doc/design_review.rst`, rows E1 to G6).

Both columns below are from signoff-27: release 1.3 by `signoff/fdmd.toml` and its project checks, release 1.4.1 by `signoff/fdmd_run_end.toml` and its project checks. Every figure of the design in release 1.3's report equals signoff-24's, and every one in release 1.4.1's equals signoff-26's (release 1.4), since the layouts are the same; only the RTL simulation times differ (`runs/release.rst`, release 1.4.1).

| Figure | Release 1.3 | Release 1.4.1 |
|---|---|---|
| Setup, `func`, slow / typical / fast | +0.505 / +1.880 / +2.655 ns | +0.506 / +1.880 / +2.655 ns |
| Hold, `func`, slow / typical / fast | +0.212 / +0.119 / +0.054 ns | +0.211 / +0.119 / +0.054 ns |
| Setup, `shift`, slow | +2.332 ns | +2.313 ns |
| Core-domain skew, slow / fast | 0.509 / 0.219 ns | 0.509 / 0.219 ns |
| `ctl_clk` spread, slow / fast | 0.439 / 0.164 ns | 0.445 / 0.166 ns |
| `clock_power_mw` (goal at most 18.0) | 10.64 | 10.64 (10.643 against 10.636) |
| `clock_latency_ns` (goal at most 3.0) | 2.79 | 2.79 |
| Idle and load power, typical (project power check) | 1.02 / 54.92 mW, 1.86% | 1.04 / 54.94 mW, 1.89% |
| IR drop, VSS | 0.204% | 0.204% |
| Cells, area | 69,134 placed, 1,085,597 um2 | the same cells in the same places (`frozen`: 0 added, removed, resized or moved) |
| Wire length | 3,298,155 um | 3,301,285 um (57 nets rerouted) |
| Worst clock pin slew, typical (sign-off limit 150 ps) | 122 ps | 122 ps |
| Scan chains | 977 976 977 977 977 976 978 439 | 977 976 977 977 977 976 979 442 |
| Free spares | 1,400 (1,008 logic, 392 ties) | 1,381 (989 logic, 392 ties) |

Four figures of release 1.4.1 are worse than release 1.3's, none beyond its limit:

- Setup in `shift` at the slow corner, +2.313 against +2.332 ns. The worst path is the reset bound from `core_rst_n` to `u_csr.tbl_wdata[32]_reg` (`runs/shift-setup.rst`). The router rerouted `_004480_` on it, the inverse of `core_clr_n`, around the change, and its load rose from 87.0 to 89.9 fF, which costs 19 ps along the path.
- Hold in `func` at the slow corner, +0.2114 against +0.2117 ns, on the same path as in release 1.3, `u_fft.u_stage3_bf2.out_re[12]_reg` to `u_carrier.hold_re[3][12]_reg`. The router rerouted two gated clock leaves of the carrier beside cluster c26 around the change; we did not trace the 0.3 ps further.
- The `ctl_clk` spread, 0.445 against 0.439 ns at the slow corner, which has no target of its own. The change hangs three flops on two `ctl_clk` leaves, and the latest pin, `u_csr.tbl_wdata[25]_reg`, arrives 7 ps later (2.916 ns).
- Idle power, 1.04 against 1.02 mW, and clock power, 10.643 against 10.636 mW: the four new flops are clocked while the block is idle (one on the free `core_clk` leaf of `running_mirror`, three on free `ctl_clk` leaves), with the wire that reaches them.

The targets below are judged on release 1.4.1, by signoff-27's run of `signoff/fdmd_run_end.toml` and its project checks. Release 1.3's run of `signoff/fdmd.toml` in signoff-27 met every target that applies to it as well, with the figures of the first column above.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | `cycles_per_line` at most 256 | 256 | signoff-27 (bench `test=workload`) |
| Bench, coverage, mutants | every run passes, 90% of lines and branches, 85% of mutants and 70% of control mutants | 16 of 16 items of the patched bench, with the new case `test=run_end`; 100% of lines, 99.3% of branches; 96.7% of mutants (29 of 30) and 100% of control mutants (20 of 20) with the check bench, 90% and 90% with the main bench alone, which is what a release counts | signoff-27 |
| Function of the change | the changed layout equals the new RTL | `equiv` 6 of 6 against the patched copy's netlist, `rtl` 7 of 7 against the patched RTL (137 of 25,052 points on random cycles), `gatesim` 24 of 24 with `test=run_end` on the final netlist | signoff-27 |
| Metal-only | no base layer changes | `frozen` 8 of 8 against the rebuilt release 1.3 database (ports, clock tree with the four taken flops excepted, placement, base layers, pins, pin order, outline); mask record: 9 of 34 GDS layers differ, Metal1 to Metal5 and Via1 to Via4, all in the metal stack | signoff-27 |
| Cell count | about 32,000 cells planned | 49,392 cells without buffers and ties in the patched copy's synthesized netlist (49,471 in release 1.3's; the specification's planned size is corrected to 49,500); 69,134 standard cells placed, fill aside, 1,400 of them spares, 19 of those taken | signoff-27 |
| Setup, `func`, 8.51 ns | slack >= 0 | +0.506 ns slow, +1.880 ns typical, +2.655 ns fast | signoff-27 |
| Hold, `func` | slack >= 0 | +0.211 ns slow, +0.119 ns typical, +0.054 ns fast | signoff-27 |
| Setup, `shift`, 20 MHz | slack >= 0 | +2.313 ns slow, +4.971 ns typical, +6.413 ns fast (the worst path is the reset bound) | signoff-27 |
| Hold, `shift` | slack >= 0 | +0.211 ns slow, +0.119 ns typical, +0.054 ns fast | signoff-27 |
| Clock pin slew, typical | at most 150 ps (sign-off) | 122 ps | signoff-27 |
| Core-domain skew | 0.6 ns (0.55 ns aimed at) | `core_clk` 0.509 ns slow, 0.219 ns fast; `ctl_clk` 0.445 ns slow, 0.166 ns fast (own check on the sign-off parasitics) | signoff-27 |
| Clock power and insertion delay (goals of release 1.2) | `clock_power_mw` at most 18.0, `clock_latency_ns` at most 3.0 | 10.64 mW and 2.79 ns | signoff-27 |
| IR drop | 3% per rail | VSS 0.204% (2.45 mV), static, fed at the TopMetal1 pins | signoff-27 |
| Idle and load power, typical | idle at most 15% of load | 1.04 mW idle, 54.94 mW load, 1.89% (standard cells) | signoff-27 |
| Outline | 1.6:1, die at most 4,357,000 um2 | core 2600.64 x 1625.40 um (1.6000:1), die 2631.36 x 1655.64 um (4,356,585 um2), as in release 1.3 | signoff-27 |
| Utilization | 52% at the start | 51.93% in the floorplan report; 55.1% in the sign-off placement figures (routed database, fill aside), 54.6% without the spares, as in release 1.3 | signoff-27 |
| Manufacturability rules | zero violations on the routed database | 0 (trunks 0, padding 0, reserved tracks 0) | signoff-27 |
| Electrical | no slew, capacitance or fanout violation | none, both modes at all three corners | signoff-27 |
| DRC, LVS, antennas and routing | clean | DRC 0, LVS clean (SRAMs as black boxes), 0 nets over an antenna rule, 0 router violations | signoff-27 |

The insertion delay is counted from the clock port. Flat timing across levels is the block's own timing, since the block is one level.

Open items:

- `make signoff` runs the two sign-off runs side by side, and each rewrites `runs/signoff.csv` with `--record` at its end. Had they ended at the same moment, one set of rows could have been lost. In signoff-27 they ended 8 minutes apart and both sets are in the file; the record checks of release-6 and release-7 would have failed on a missing set.
- The metal-only stage cannot repair an antenna on a changed net: `repair_antennas -jumper_only` reads detailed wires and then leaves the route unchanged in this OpenROAD version, and a diode would change the base layers. A change whose nets break an antenna rule therefore fails the stage, and its binding or route must change; release 1.4 met one such net in development (`runs/run-end.rst`).
- The metal-only stage does not choose the clock leaf or the scan neighbours of a spare flop that a change takes; the change names them, as release 1.4 does.
- Reset assertion is not a timed path, so the order of the two reset paths into the run-end logic (design review G2) rests on the figures of one run, and an assertion inside a setup window can leave the run-end toggle metastable, as for any flop at a reset.
- The fix of the stray congestion report file rests on one run (`runs/trunks.rst`).
- Mutant 7 (the readout's `rd_en` loses its reset) survives the mutant check. The check bench sees it on the RTL, but in the mutant check's flattened netlist it changes nothing that keeps a name (`runs/mutants.rst`).
- `repair_antennas` frees the gates of the nets that it repairs, trunk cells included, so a trunk cell that the flow holds can still be moved or turned in an antenna round's legalization. The flow routes such a cell's nets again; trial t1 showed it (`runs/eco-steps-trial.rst`).

## Release

| Version | Built commit | Clean run | Verdict |
|---|---|---|---|
| 1.4.1 | ddabd05 | signoff-27, `make signoff THREADS=8` | release 1.3 (`signoff/fdmd.toml`): SIGNOFF PASS (29 passed); release 1.4.1 (`signoff/fdmd_run_end.toml`): SIGNOFF PASS (30 passed); every project check passing on both layouts; `signoff run --release`: SIGNOFF PASS on each (release-6, 30 passed; release-7, 31 passed) |
| 1.4 | a5be3b1 | signoff-26, `make signoff THREADS=8` | SIGNOFF PASS (30 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (31 passed) |
| 1.3 | 53a1dcb | signoff-24, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.2 | 140bd24 | signoff-20, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.1 | 38f9576 | signoff-14, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |
| 1.0 | ece7527 | signoff-10, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |

Release 1.4.1 is the build of ddabd05, and its release commit differs from ddabd05 only in documents and run records, which `runs/release.rst` lists. Release 1.4 stays buildable from a5be3b1, with the same masks. The hand-off views were built by `make views` within signoff-27 from the changed layout, and the integration notes (Hand-off views) give their files.

The two releases are built from one checkout:

| Release | Built by | Signed off by |
|---|---|---|
| 1.3, the frozen design | `make gds`: `rtl/` through every base stage to `build/pnr/6_final.gds` | `make signoff-base`: `signoff/fdmd.toml` with `--record`, then the project's checks on `build/pnr/6_final.odb` into `build/checks/fdmd` |
| 1.4.1, the run-end change | `make signoff-change`, first part: `check-base-digest`, `eco-source`, `check-eco-cases`, `metal-eco ECO=eco/run-end` and `eco-synth`, into `build/eco/run-end` | `make signoff-change`, second part: `signoff/fdmd_run_end.toml` with `--record`, the project's checks on `build/eco/run-end/6_final.odb` into `build/checks/fdmd_run_end`, and `make views` |

`make signoff` runs `make gds` and then the two targets side by side, which took 2 hours 35 minutes at 8 threads in signoff-27.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU patch and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks of release 1.3 and of the run-end change on its patched copy, with the refused patch and the case regeneration; synthesis and the flow through placement with the floorplan check; the early sign-off of the placed database. `.ci/run` calls it. |
| `make synth` | Synthesis of `rtl/`, the frozen release 1.3 RTL, to `build/synth/fdmd.v`, the base of every layout stage (`CHAN_WIDTH` 14 by default) |
| `make eco-source` | Copies `rtl/`, `tb/`, `model/`, `tests/cases/` and `design.json` to `build/eco/run-end/source` and applies the patches of `eco/run-end` there with `--fuzz=0`; a patch that does not apply stops it. `make eco-source-bad` shows `rtl.patch` refused on a moved context line, and `make check-eco-cases` runs the patched case generator and compares its files with the patched cases |
| `make eco-synth` | Synthesis of the patched copy to `build/eco/run-end/synth/fdmd.v`, the netlist that the changed layout must be equivalent to |
| `make place` | Floorplan, power grid, scan replacement, placement and scan stitching to `build/pnr/3_place.odb` |
| `make cts`, `make route`, `make eco` | Clock tree to `build/pnr/4_cts.odb`; global route and repair (stops when setup at global route is worse than -0.3 ns), then the trunk nets alone on Metal4 and Metal5, then every other net with the trunk wires fixed, then the antenna rounds, then any trunk net that they left below Metal4 again on Metal4 and Metal5 alone, then fill; the ECO stage on the routed database in three rounds: the first (late clock branches, the `ctl_clk` root chain against `core_clk`, slew and capacitance, setup, hold, antennas, buffers in front of early clock clusters, port pins) routes the block again with the same two-pass detailed route, and the second and third each repair what the extraction of the route before them shows (outputs near their capacitance limit, setup, hold, with delay cells at the pins that hold repair leaves) and route only the nets that they changed |
| `make gds`, `make views` | The final database, DEF, netlist and SPEF of release 1.3, its GDS, and the hand-off set of the release in `build/eco/run-end/views`, written from the changed layout (database, GDS, netlists, SPEF per corner, standalone mode SDCs, abstract LEF with the reserved Metal5 tracks open, Liberty per corner, rule-check and power reports; `doc/integration.rst`) |
| `make signoff` | The base build to GDS, then two halves side by side: the sign-off of release 1.3 (`signoff/fdmd.toml`, with `--record`) and the project's checks on its layout; and the digest check, the patched copy, the metal-only change `eco/run-end`, the patched copy's synthesis, the sign-off of the change (`signoff/fdmd_run_end.toml`, with `--record`), the project's checks and the hand-off views on the changed layout. Every part runs and any failure fails the target |
| `make checks` | The project's own checks: manufacturability rules, skew, idle power ratio, scan shift, four-state simulation (`tests/signoff/README.rst`), on the changed layout unless `CHECK_ODB` and its companions name another |
| `make metal-eco ECO=eco/NAME` | A metal-only change in the spare cells on release 1.3's routed database, `build/pnr/6_final.odb` (`ECO_ODB` names another), written to `build/eco/NAME` (integration notes, Metal-only changes), with its timing, rule check, the base-layer comparison of its GDS against the input's and the mask record of the layers that differ |
| `make check-base-digest` | Compares the base layers of `build/pnr/6_final.gds` with the committed digest of release 1.3 and fails on any difference; `make check-base-digest-bad` shows it failing on a moved, an added, an emptied and an extra layer and a cut-off file, and `make base-digest` writes the digest |
| `make check-base-layers BASE_REF=... BASE_NEW=...` | Compares every layer below Metal1 and the contact layer of two GDS files; `make check-base-layers-bad` shows it, and the mask record, failing on a moved, an added and a drawn bad input |
| `python3 model/gen_cases.py` | Regenerates release 1.3's bench cases in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. `fdmd_tables_pkg.sv` is generated by `model/gen_tables.py`. |
| `tb/` | The self-checking top-level bench, and the check bench that binds gate, SRAM, CHN and readout checks into the design |
| `model/` | The bit-exact reference model, the table generator and the case generator |
| `tests/cases/` | Bench inputs and expected outputs written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | Metal-only changes, each a change description and the RTL patch that it implements. `eco/run-end`, the change of release 1.4.1, also holds the patches of the bench, model, case generator and cases, the design description of the patched copy, and the digest of the base it is made on |
| `signoff/` | Two sign-off configurations, `fdmd.toml` for release 1.3 and `fdmd_run_end.toml` for the run-end change, both including the locked limits `fdmd.limits.toml`; and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and a record of each run that decided something |
