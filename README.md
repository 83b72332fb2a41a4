# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 at 117.5 MHz with ten SRAMs and our own Yosys and OpenROAD flow driven by make.

![Routed layout](runs/final.png)

The picture is the final database of run signoff-7 (`make signoff` from a clean checkout of commit b7d2706): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red.

## Status

The design is **not signed off**. Run signoff-7, `make signoff` at 8 threads from a clean checkout of commit b7d2706 with an empty `build/`, is the latest and gives every figure of the table below (`runs/trunks.rst`, `runs/signoff.csv`). The project's rule check passes in it with zero violations, since the clock trunks are now routed alone on Metal4 and Metal5 and their wires held fixed through every later route. The sign-off command ended in SIGNOFF FAIL on two items, both in `signoff/pending`: hold at the fast corner misses by 0.032 ns at one tile SRAM data input, and two pins are over their capacitance limit (a tile SRAM output at 86.5 fF against 64 fF, and a placement buffer at 301.1 fF against 300 fF). The earlier run signoff-5 at commit 374bc7f, before the trunk changes, gave SIGNOFF PASS from the command with 44 trunk shapes failing the rule check (`runs/eco-routed.rst`). No run has yet passed both. The RTL is frozen as of commit f367369, and with it the outline.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | `cycles_per_line` at most 256 | 256 | signoff-7 (bench `test=workload`) |
| Bench, coverage, mutants | every run passes, 90%, 85% and 70% | 15 of 15 items; 100% of lines, 99.3% of branches; 90% of mutants and of control mutants (survivors in `runs/mutants.rst`) | signoff-7 |
| Size | about 32,000 cells planned | 49,471 cells without buffers and ties; the specification's planned size is corrected to 49,500 | signoff-7 |
| Setup, 8.51 ns, `func` | slack >= 0 | +0.274 ns slow, +1.724 ns typical, +2.545 ns fast | signoff-7 |
| Hold, `func` | slack >= 0 | +0.143 ns slow, +0.039 ns typical, **-0.032 ns fast** (2 endpoints, worst `u_tile.u_tb0.u_macro/A_DIN[23]`) | signoff-7 |
| Setup and hold, `shift` (20 MHz) | slack >= 0 | setup +1.702 / +6.212 ns, hold +0.248 / +0.068 ns (slow / fast) | signoff-7 |
| Core-domain skew | 0.6 ns (0.55 ns aimed at) | 0.555 ns slow, 0.259 ns fast (own check on the sign-off parasitics), within the target but 5 ps over the aim | signoff-7 |
| Idle power | at most 15% of load | 4.3% (3.10 of 72.75 mW, standard cells at the typical corner) | signoff-7 |
| IR drop | 3% per rail | 0.512% worst rail (VSS; VDD 0.446%), static, fed at the TopMetal1 pins | signoff-7 |
| Manufacturability rules | zero violations on the routed database | 0 (trunks, padding and reserved tracks) | signoff-7 |
| Electrical | no slew, capacitance or fanout violation | **2 capacitance pins** at the slow corner: `u_tile.u_tb2.u_macro/A_DOUT[9]` 86.5 fF (limit 64), `place9083/X` 301.1 fF (limit 300); no slew or fanout miss | signoff-7 |
| DRC, LVS, antennas, routing | clean | clean | signoff-7 |
| Outline | 1.6:1 at 52%, die at most 4,357,000 um2 | core 2600.64 x 1625.40 um, die 2631.36 x 1655.64 um (4,356,585 um2), 51.93% at the floorplan | signoff-7 |

Flat timing across levels is the block's own timing, since the block is one level.

## Release

Version 1.0 is not released. A release needs one `make signoff` from a clean checkout of the release commit that ends in SIGNOFF PASS with the project's checks passing, and then `signoff run signoff/fdmd.toml --release`. The latest clean run, signoff-7 at b7d2706, passes the project's checks and fails the command on the two items of `signoff/pending`: hold at the fast corner at `u_tile.u_tb0.u_macro/A_DIN[23]` (-0.032 ns) and capacitance at `u_tile.u_tb2.u_macro/A_DOUT[9]` and `place9083/X`. The hand-off views of that run are built by `make views` from committed files, and `doc/integration.rst` gives their figures.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks; synthesis and the flow through placement with the floorplan check; the early sign-off of the placed database. `.ci/run` calls it. |
| `make synth` | Synthesis to `build/synth/fdmd.v` (`CHAN_WIDTH` 14 by default) |
| `make place` | Floorplan, power grid, scan replacement, placement and scan stitching to `build/pnr/3_place.odb` |
| `make cts`, `make route`, `make eco` | Clock tree to `build/pnr/4_cts.odb`; global route and repair (stops when setup at global route is worse than -0.3 ns), then the trunk nets alone on Metal4 and Metal5, then every other net with the trunk wires fixed, then the antenna rounds; the ECO stage on the routed database in three rounds: the first (late clock branches, slew and capacitance, setup, hold, antennas, port pins) routes the block again with the same two-pass detailed route, and the second and third each repair what the extraction of the route before them shows (outputs near their capacitance limit, setup, hold, with delay cells at the pins that hold repair leaves) and route only the nets that they changed |
| `make gds`, `make views` | The final database, DEF, netlist and SPEF, the GDS, and the hand-off set in `build/pnr/views` (database, GDS, netlists, SPEF per corner, standalone mode SDCs, abstract LEF with the reserved Metal5 tracks open, Liberty per corner, rule-check and power reports; `doc/integration.rst`) |
| `make signoff` | The whole build to GDS, the full sign-off run with `--record`, the project's checks and the hand-off views; every part runs and any failure fails the target (about two hours at 8 threads) |
| `make checks` | The project's own checks: manufacturability rules, skew, idle power ratio, scan shift, four-state simulation (`tests/signoff/README.rst`) |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` from the reference model |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. `fdmd_tables_pkg.sv` is generated by `model/gen_tables.py`. |
| `tb/` | The self-checking top-level bench |
| `model/` | The bit-exact reference model, the table generator and the case generator |
| `tests/cases/` | Bench inputs and expected outputs written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | The table of runs and a record of each run that decided something |
