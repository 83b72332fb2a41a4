Antennas at the SRAM inputs
===========================

The sign-off command's antenna check runs ``check_antennas``, which knows an SRAM input only by the metal and gate areas of its LEF. The kit's KLayout antenna deck reads the GDS with the SRAMs' own layout, but it clears a gate once any diffusion joins its net on any layer. A copy of that deck that counts a diffusion only from the layer whose metal joins it to the gate shows the fault. Run antenna-ref built the GDS of 3ef471f (release 2.0's layout, the same 76,243,314 bytes as signoff-34's) and ran ``make check-antenna``'s script on it::

    (2228.795,1564.865;2228.795,1565.85;2228.925,1565.85;2228.925,1564.865): Ant.b_Metal4 250.8, ...
    (2217.575,1548.065;2217.575,1549.05;2217.705,1549.05;2217.705,1548.065): Ant.b_Metal4 216.9, ...
    (456.17,372.5;456.17,373.5;456.3,373.5;456.3,372.5): Ant.b_Metal2 200.3, ...
    (834.495,198.585;834.495,199.57;834.625,199.57;834.625,198.585): Ant.b_Metal3 201.1, Ant.b_Metal4 201.4, ...
    check-antenna: FAIL 8 gates break a rule, worst Ant.b_Metal4 at 250.8

The 8 gates are pairs on four inputs. Three pairs lie inside SRAMs: two in TBL (``u_carrier.u_tbl.u_macro``), the worst of them at 250.8, and one in T_A0 (``u_tile.u_ta0.u_macro``). The report gives each gate's place only, so the SRAM inputs behind them were not traced. The fourth pair is one input of the flop ``u_chan.history_3[1]_reg`` at 200.3.

By its LEF the SRAM's own wire behind an input takes up to 85 of the 200 (``A_ADDR[3]`` of the two-port macros, 13.08 um2 on Metal2 and 3.95 um2 on Metal3 over a gate of 0.20 um2). A route that climbs to Metal3 or Metal4 before it meets its driver adds those layers to the sum, and ``check_antennas`` does not add the SRAM's part. Of the 2,782 connected SRAM inputs, 2,112 are tied, each by a tie cell of its own that placement puts beside it, and 670 are driven by logic.

Fix (025a1e1)
-------------

- The route stage places an ``sg13g2_antennanp`` (``sram_diode_N``) on the pin of every SRAM input that has no diode or tie cell on its net within 25 um, and legalizes it onto the nearest free site, at global route before the antenna repair. The diode's input is on Metal1, so the short wire to the pin joins it on Metal1 and Metal2.
- Every routed antenna round gives a diode to an SRAM input whose net has none of these diodes, which happens where the hold repair of an ECO round puts a delay cell in front of the pin.
- ``make check-antenna`` runs the stricter deck on ``build/pnr/6_final.gds``, beside the sign-off command in ``make signoff`` (``tests/signoff/README.rst``). Its bad input, one gate under a 400 um2 Metal1 plate, fails it at a ratio of 6153.8.

A trial of the placement step on the placed database of 3ef471f (4 threads) put 670 diodes, with a largest legalization move of 39 um, and left one input more than 25 um from its protection. At the route stage the channels are fuller: in signoff-35 the 704 diodes of the route stage left 70 inputs beyond 25 um, and the final database has 86 beyond 25 um, the farthest at 50.0 um (``build/pnr/reports/5_6_eco_sram_diodes.rpt``). These lie in front of the address and control pins of CHN, FFT1, T_B1 and T_B2, where the pins are densest. A diode that far away still protects its pin if the route joins it below Metal3, which the GDS check judges.

signoff-35
----------

``make signoff THREADS=8`` of 025a1e1 from a fresh clone. The antenna rounds of the ECO added 20, 101 and 32 more diodes, 857 in all. The sign-off command failed three checks on the same nets::

    FAIL  routing      5 of 6 items passed
            fail opens: 131 of 68124 signal nets open: net18833 (sram_diode_704/A on Metal1 at 2550.265 1513.905 um does not reach u_carrier.u_tbl.u_macro_18834/L_HI), ...
    FAIL  lvs          12 of 13 items passed
    FAIL  parasitics   0 of 3 items passed

    SIGNOFF FAIL fdmd (not signed off): 26 passed; failed: routing, lvs, parasitics

The router routes to the diodes that ``repair_antennas`` adds, but a routed net that only gains a pin keeps its wire as it was, so 131 of the 153 diodes of the ECO rounds stayed unjoined. The other 22 were joined because their nets were routed again for a moved cell. Every other check passed, timing and DRC included (flow's own final timing: setup +0.090 ns slow, hold +0.050 ns fast). The project's database checks and the views ran after the command and had not finished when this record was written. The project's antenna check on this run failed without a verdict, because the deck takes a relative report path from the GDS's folder (fixed in d9a983a). Run again by hand with absolute paths, it found two gates over the limit::

    (456.17,372.5;456.17,373.5;456.3,373.5;456.3,372.5): Ant.b_Metal2 200.3, ...
    check-antenna: FAIL 2 gates break a rule, worst Ant.b_Metal2 at 200.3

Both gates belong to one input of ``u_chan.history_3[1]_reg``, a standard-cell net that ``check_antennas`` passes. It is the same pair as in antenna-ref, since both runs share the placement. No SRAM gate is over the limit, the 131 unjoined diodes included.

.. list-table::
   :header-rows: 1

   * - GDS antenna check
     - antenna-ref (3ef471f)
     - signoff-35
   * - gates over 200
     - 8 (4 inputs)
     - 2 (1 input)
   * - in SRAMs
     - 6, worst 250.8 on Metal4
     - 0
   * - worst
     - 250.8
     - 200.3


Fix (759ee93) and trial diode-1
-------------------------------

An antenna round now removes the wire of every net that one of its SRAM diodes joined, as it already did for the nets of moved cells. ``runs/diode_reroute.tcl`` does the same as a trial on signoff-35's final ECO database: it removed the wires of the 153 nets of the rounds' diodes and routed them again at 6 threads (``trial: 0 routing violations``), and the final stage, the GDS, the sign-off command's layout and timing checks (``--only`` placement, macros, grid, antenna, routing, parasitics, electrical, slack, corners, clocks, lvs, drc, ir, power) and the GDS antenna check ran on the result. The two gates at 200.3 are a standard-cell net away from the SRAMs, which the trial did not touch.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-35
     - diode-1
   * - routing
     - FAIL, 131 opens
     - PASS, 6 of 6
   * - parasitics
     - FAIL, 131 nets at each corner
     - PASS, 3 of 3
   * - lvs
     - FAIL, 131 opens
     - PASS, 13 of 13
   * - slack, corners, clocks, electrical
     - PASS
     - PASS
   * - flow's final timing, slow setup / fast hold
     - +0.090 / +0.050 ns
     - +0.090 / +0.050 ns
   * - stricter GDS antenna check
     - FAIL, 2 gates at 200.3
     - FAIL, the same 2 gates at 200.3

Not run or not finished
-----------------------

- No clean ``make signoff`` of 759ee93 or later has finished. The state that a clean run would give is not measured.
- diode-1's DRC had not finished when this record was written, and its bench, equivalence and project checks were not run.
- The two gates at 200.3 are not mended. ``check_antennas`` passes their net, so ``repair_antennas`` gives it no diode, and the flow has no step that reads the GDS check's result.
