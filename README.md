# Cauca-FDMD

`fdmd` is the four-stream frequency-multiplexed fluorescence demodulator of an imaging flow cytometer SoC. It takes four 12-bit photodetector streams, splits each into 64 bins with a polyphase channelizer and a shared radix-2^2 FFT, projects each carrier onto its reference phase, unmixes the four colors of every pixel with a 4x4 spillover matrix, and sends the pixels of each event as tiles on a 64-bit AXI4-Stream. Firmware sets it up over AXI4-Lite. The block is closed flat on IHP SG13G2 at 117.5 MHz with ten SRAMs and our own Yosys and OpenROAD flow driven by make.

![Routed layout](runs/final.png)

The picture is the final database of the flow at commit c066f90 (`make gds`, run route-eco2 in `runs/runs.rst`): the ten SRAMs in their four rows, the channels between them, the filled rows, and the TopMetal1 straps of the grid in red.

## Status

The design is **not signed off**. The table's figures come from the sign-off run at commit c066f90 (signoff-2 and checks-2) unless a row names another run. Since then the flow has changed as the open classes asked:

- The clock trunk nets are routed first and alone, on Metal4 and Metal5 only, with trunk cells moved clear of the Metal4 supply links, and every other net afterwards (`runs/trunks.rst`). On the route stage's database the rule check fell from 1,959 to 19 trunk violations (trial route-trunks).
- The ECO repairs slew and capacitance on the extracted parasitics with a 15% margin, and it and the final timing read the slow and fast corners with 12% more and 12% less capacitance, as the timing sign-off does.
- Short single-load repeaters are taken out of the late branches in channel CH0, which brought the slow-corner skew from 0.600 to 0.495 ns in a trial (`runs/skew.rst`).
- The outline is fixed in the flow's settings at its RTL-freeze figures, and the floorplan check fails on any other outline or over 52%.
- `make views` writes the full hand-off set, and `make signoff` builds it after the checks.

A `make signoff` from a clean checkout of commit 038d0e3 is in progress to confirm these figures at sign-off; until it ends, the rows below are the last complete run's. Every open item stands in `signoff/pending` with its figure. The RTL is frozen as of commit f367369, and with it the outline.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | `cycles_per_line` at most 256 | 256 | bench `test=workload` |
| Bench, coverage, mutants | every run passes, 90%, 85% and 70% | 11 of 11 runs; 100% of lines, 99.3% of branches; 27 of 30 and 18 of 20 mutants (survivors in `runs/mutants.rst`) | signoff-2 |
| Size | about 32,000 cells planned | 49,471 cells without buffers and ties; the specification's planned size is corrected to 49,500 | synthesis at `CHAN_WIDTH` 14 (`runs/synth-abc.rst`) |
| Setup, 8.51 ns, `func` | slack >= 0 | +0.083 ns slow, +1.608 ns typical, +2.464 ns fast | signoff-2 |
| Hold, `func` | slack >= 0 | +0.128 ns slow, +0.058 ns typical, +0.008 ns fast | signoff-2 |
| Setup and hold, `shift` (20 MHz) | slack >= 0 | setup +20.66 / +26.33 ns, hold +0.218 / +0.022 ns (slow / fast) | signoff-2 |
| Core-domain skew | 0.6 ns | 0.600 ns slow, 0.253 ns fast (checks-2); 0.495 ns slow, 0.210 ns fast on a trial ECO with the late-branch step (own check on its extraction scaled as sign-off scales it) | checks-2, eco-skew |
| Idle power | at most 15% of load | 4.3% (3.10 of 72.74 mW, standard cells at the typical corner on the sign-off parasitics; 2.76 mW of the idle figure is clock) | checks-2 |
| IR drop | 3% per rail | 0.44% VDD, 0.45% VSS (static, fed at the TopMetal1 pins) | signoff-2 |
| Manufacturability rules | zero violations on the routed database | 1,959 trunk wire shapes on Metal2 and Metal3 away from their pins (checks-2); 19 on the route stage's database of the new flow (route-trunks, final database not yet judged); padding and reserved tracks clean | checks-2, route-trunks |
| Electrical | no slew, capacitance or fanout violation | 3 slew pins (worst 0.708 ns against 0.595 ns) and 12 capacitance pins (worst 392 fF against 300 fF) at the slow corner | signoff-2 |
| Outline | 1.6:1 at 52% | core 2600.64 x 1625.40 um, die 2631.36 x 1655.64 um, 51.93% at the floorplan | place-w14 |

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
