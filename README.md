# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 at 117.5 MHz with ten SRAMs and our own Yosys and OpenROAD flow driven by make.

![Routed layout](runs/final.png)

The picture is the final database of run signoff-3 (`make signoff` from a clean checkout of commit 038d0e3): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red.

## Status

The design is **not signed off**. The figures below come from one `make signoff` at 8 threads from a clean checkout of commit 038d0e3 with an empty `build/` (run signoff-3, `runs/closure.rst`, `runs/signoff.csv`), which ended in SIGNOFF FAIL: 27 checks passed, `slack` failed and `electrical` is open. Since the sign-off run at commit c066f90 (signoff-2) the flow has changed as the open classes asked:

- The clock trunk nets are routed first and alone, on Metal4 and Metal5 only, with trunk cells moved clear of the Metal4 supply links, and every other net afterwards (`runs/trunks.rst`). The rule check fell from 1,959 trunk violations to 40.
- Short single-load repeaters are taken out of the late branches in channel CH0 (`runs/skew.rst`). The slow-corner skew fell from 0.600 to 0.532 ns, inside the 0.55 ns aim.
- The ECO repairs slew and capacitance on the extracted parasitics with a 15% margin, and it and the final timing read the slow and fast corners with 12% more and 12% less capacitance, as the timing sign-off does. Slew and capacitance misses fell from 15 pins to 7 at the slow corner.
- The outline is fixed in the flow's settings at its RTL-freeze figures, and the floorplan check fails on any other outline or over 52%. `make views` writes the full hand-off set, and `make signoff` builds it after the checks.

The hand-off set was written by the same run, and its standalone SDCs and abstract passed their read-back checks (`doc/integration.rst`). Setup at the slow corner is now missed: the ECO's hold repair, reading the fast corner's smaller capacitance, put a delay cell on `tile_tready` that costs 1.06 ns on its path to a clock-gate enable. Every open item stands in `signoff/pending` with its figure and cause. The RTL is frozen as of commit f367369, and with it the outline.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | `cycles_per_line` at most 256 | 256 | signoff-3 (bench `test=workload`) |
| Bench, coverage, mutants | every run passes, 90%, 85% and 70% | 15 of 15 items; 100% of lines, 99.3% of branches; 90% of mutants and of control mutants (survivors in `runs/mutants.rst`) | signoff-3 |
| Size | about 32,000 cells planned | 49,471 cells without buffers and ties; the specification's planned size is corrected to 49,500 | signoff-3 |
| Setup, 8.51 ns, `func` | slack >= 0 | **-0.670 ns slow** (9 endpoints, `tile_tready` to a clock-gate enable), +1.157 ns typical, +2.173 ns fast | signoff-3 |
| Hold, `func` | slack >= 0 | +0.041 ns slow, +0.018 ns typical, **-0.022 ns fast** (2 endpoints, tile SRAM data inputs) | signoff-3 |
| Setup and hold, `shift` (20 MHz) | slack >= 0 | setup +1.568 / +6.173 ns, hold +0.276 / +0.073 ns (slow / fast) | signoff-3 |
| Core-domain skew | 0.6 ns (0.55 ns aimed at) | 0.532 ns slow, 0.242 ns fast; arrivals 3.980 to 4.512 ns at the slow corner (own check on the sign-off parasitics) | signoff-3 |
| Idle power | at most 15% of load | 4.3% (3.10 of 72.75 mW, standard cells at the typical corner) | signoff-3 |
| IR drop | 3% per rail | 0.52% worst rail (static, fed at the TopMetal1 pins) | signoff-3 |
| Manufacturability rules | zero violations on the routed database | **40** trunk wire shapes on Metal2 and Metal3 away from their pins (61 um and 109 um of trunk wire, against 67.8 mm on Metal4 and 103.9 mm on Metal5); padding and reserved tracks clean | signoff-3 |
| Electrical | no slew, capacitance or fanout violation | **1 slew pin** (0.610 ns against 0.595 ns at a tile SRAM enable) and **6 capacitance pins** (worst 345 fF against 300 fF) at the slow corner, and a TBL data output at 83.0 fF typical and 73.5 fF fast against 64 fF | signoff-3 |
| DRC, LVS, antennas, routing | clean | clean | signoff-3 |
| Outline | 1.6:1 at 52%, die at most 4,357,000 um2 | core 2600.64 x 1625.40 um, die 2631.36 x 1655.64 um (4,356,585 um2), 51.93% at the floorplan | signoff-3 |

Flat timing across levels is the block's own timing, since the block is one level.

## Tools

The build needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutant and coverage checks; synthesis and the flow through placement with the floorplan check; the early sign-off of the placed database. `.ci/run` calls it. |
| `make synth` | Synthesis to `build/synth/fdmd.v` (`CHAN_WIDTH` 14 by default) |
| `make place` | Floorplan, power grid, scan replacement, placement and scan stitching to `build/pnr/3_place.odb` |
| `make cts`, `make route`, `make eco` | Clock tree to `build/pnr/4_cts.odb`; global route and repair (stops when setup at global route is worse than -0.3 ns), then the trunk nets alone on Metal4 and Metal5, then every other net; the ECO stage on the routed database (late clock branches, slew and capacitance, setup, hold, antennas, port pins) with the same two-pass detailed route |
| `make gds`, `make views` | The final database, DEF, netlist and SPEF, the GDS, and the hand-off set in `build/pnr/views` (database, GDS, netlists, SPEF per corner, standalone mode SDCs, abstract LEF with the reserved Metal5 tracks open, Liberty per corner, rule-check and power reports; `doc/integration.rst`) |
| `make signoff` | The whole build to GDS, the full sign-off run with `--record`, the project's checks and the hand-off views; every part runs and any failure fails the target (about three and a half hours at 8 threads) |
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
