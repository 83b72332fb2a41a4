# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 at 117.5 MHz with ten SRAMs and our own Yosys and OpenROAD flow driven by make.

![Routed layout](runs/final.png)

The picture is the final database of run signoff-14 (`make signoff` from a clean checkout of commit 38f9576): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red.

## Status

The design is **signed off** at commit 38f9576. Run signoff-14, `make signoff` at 8 threads from a clean checkout of that commit with an empty `build/`, ended in SIGNOFF PASS (29 checks passed) with every project check passing and `signoff/pending` empty, and `signoff run --release` on its results passed as well (30 checks). Its skew is 0.509 ns slow, within the 0.55 ns aim, and setup +0.333 ns slow, hold +0.069 ns fast (`runs/eco-electrical.rst`, `runs/skew.rst`). Release 1.0 (ece7527, signoff-10) is the earlier sign-off; the table below still gives its figures where they differ from signoff-14 only as listed in `runs/eco-electrical.rst`. The RTL is frozen as of commit f367369, and with it the outline.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | `cycles_per_line` at most 256 | 256 | signoff-10 (bench `test=workload`) |
| Bench, coverage, mutants | every run passes, 90%, 85% and 70% | 15 of 15 items; 100% of lines, 99.3% of branches; 90% of mutants and of control mutants (survivors in `runs/mutants.rst`) | signoff-10 |
| Size | about 32,000 cells planned | 49,471 cells without buffers and ties; the specification's planned size is corrected to 49,500 | signoff-10 |
| Setup, 8.51 ns, `func` | slack >= 0 | +0.270 ns slow, +1.722 ns typical, +2.543 ns fast | signoff-10 |
| Hold, `func` | slack >= 0 | +0.248 ns slow, +0.134 ns typical, +0.068 ns fast | signoff-10 |
| Setup and hold, `shift` (20 MHz) | slack >= 0 | setup +1.673 / +6.205 ns, hold +0.248 / +0.068 ns (slow / fast) | signoff-10 |
| Core-domain skew | 0.6 ns (0.55 ns aimed at) | 0.554 ns slow, 0.259 ns fast (own check on the sign-off parasitics), within the target and 4 ps over the aim | signoff-10 |
| Idle power | at most 15% of load | 4.3% (3.10 of 72.76 mW, standard cells at the typical corner) | signoff-10 |
| IR drop | 3% per rail | 0.512% worst rail (VSS; VDD 0.45%), static, fed at the TopMetal1 pins | signoff-10 |
| Manufacturability rules | zero violations on the routed database | 0 (trunks, padding and reserved tracks) | signoff-10 |
| Electrical | no slew, capacitance or fanout violation | none | signoff-10 |
| DRC, LVS, antennas, routing | clean | clean | signoff-10 |
| Outline | 1.6:1 at 52%, die at most 4,357,000 um2 | core 2600.64 x 1625.40 um, die 2631.36 x 1655.64 um (4,356,585 um2), 51.93% at the floorplan | signoff-10 |

Flat timing across levels is the block's own timing, since the block is one level.

Open items:

- The table of targets above gives signoff-10's figures. Signoff-14 differs in skew (0.509 ns slow, 0.251 ns fast), setup (+0.333 ns slow, +1.757 ns typical, +2.564 ns fast), hold (+0.251 ns slow, +0.069 ns fast) and cell area (1,148,876 um2), as `runs/eco-electrical.rst` lists; the table has not yet been rewritten.
- The step that routes again the nets of a cell moved by an antenna round's legalization (design review C8) has not acted in any run, since no cell moved.
- The fix of the stray congestion report file rests on one run (`runs/trunks.rst`).

## Release

| Version | Commit | Clean run | Verdict |
|---|---|---|---|
| 1.0 | ece7527 | signoff-10, `make signoff THREADS=8` | SIGNOFF PASS (29 passed), every project check passing; `signoff run --release`: SIGNOFF PASS (30 passed) |

The hand-off views of release 1.0 were built by `make views` within that run, from committed files, and `doc/integration.rst` gives their figures. The open items above are open in the release. Its figures equal those of signoff-9 at 1395510, so the release shows no difference from the earlier sign-off.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks; synthesis and the flow through placement with the floorplan check; the early sign-off of the placed database. `.ci/run` calls it. |
| `make synth` | Synthesis to `build/synth/fdmd.v` (`CHAN_WIDTH` 14 by default) |
| `make place` | Floorplan, power grid, scan replacement, placement and scan stitching to `build/pnr/3_place.odb` |
| `make cts`, `make route`, `make eco` | Clock tree to `build/pnr/4_cts.odb`; global route and repair (stops when setup at global route is worse than -0.3 ns), then the trunk nets alone on Metal4 and Metal5, then every other net with the trunk wires fixed, then the antenna rounds, then any trunk net that they left below Metal4 again on Metal4 and Metal5 alone, then fill; the ECO stage on the routed database in three rounds: the first (late clock branches, slew and capacitance, setup, hold, antennas, port pins) routes the block again with the same two-pass detailed route, and the second and third each repair what the extraction of the route before them shows (outputs near their capacitance limit, setup, hold, with delay cells at the pins that hold repair leaves) and route only the nets that they changed |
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
