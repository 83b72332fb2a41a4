A driver over its limit after the last ECO route
================================================

Signoff-12 and signoff-13 (``skew.rst``) passed every project check, but the sign-off command failed the electrical check::

    FAIL  electrical   14 of 19 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst ANTENNA_293/A 2.668 ns (at most 2.507), fanout23289/A 2.666 ns (at most 2.507)
        fail slew/shift/slow_1p08V_125C: 6 pins over; worst ANTENNA_293/A 2.668 ns (at most 2.507), fanout23289/A 2.666 ns (at most 2.507)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout23290/X 422.5 fF (at most 300)
        fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst fanout23290/X 378.8 fF (at most 300)
        fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst fanout23290/X 335.2 fF (at most 300)
    SIGNOFF FAIL fdmd (not signed off): 28 passed; failed: electrical

Diagnosis
---------

``fanout23290`` and ``fanout23289`` are ``sg13g2_buf_1`` cells of the scan enable tree. They are absent from the second round's database (``5_4_eco.odb``), so the third round's ``repair_design``, run with the enable free, made them. That repair judges a net that it makes on its placement estimate, and no later round reads the route of such a net. ``fanout23290`` at (1981, 860) um in CH1 drives three buffers beside it and ``fanout23289`` at (1968, 380) um in CH0, 480 um south across the tile SRAM rows. Over the SRAMs only Metal5 is free, so the route went round them on Metal3::

    net23281: Metal3 1490.1 Metal4 482.22 Metal5 2.4 Metal2 132.65 (um)
     Wire capacitance: 0.4128
     Total capacitance: 0.4207-0.4237

The 2,100 um of wire are about twice the estimate, and they load a cell whose capacitance limit is 300 fF. The six slew failures are the five loads of this net and its driver.

Fix
---

Commit 38f9576 adds a step after the third round (``flow/eco_electrical.tcl``, stage ``5_6_eco``). It reads the extraction of the third round's route with the scan enable free, and gives every driver that is over its capacitance limit, or whose net has a pin over its slew limit, the smallest stronger cell of the same family that brings the net within 85% of every limit. It makes no net, so the judgement stays on extracted wires. Only the resized cells are legalized, the two nets of each are routed again, and the antenna rounds and the trunk stage follow as after the other rounds.

On signoff-13's routed database the step, run by hand at 4 threads, resized one cell::

    eco: fanout23290 resized from sg13g2_buf_1 to sg13g2_buf_2, 141% of its worst limit before and 71% after
    eco: 1 drivers over a limit resized
    eco: wires of 2 nets removed
    route: 0 routing violations
    route: antenna round 0, 0 nets break a rule
    route: 0 trunk nets below Metal4:

The new route of ``net23281`` came out with 358 fF of wire. On its extraction, read in a timing session of our own with the scan enable free, no pin was over a slew or capacitance limit, the slew at ``fanout23289/A`` was 1.189 ns against 2.507 ns. The sign-off command was not run on this trial database.

Clean run signoff-14
--------------------

``make signoff THREADS=8`` from a fresh clone at 38f9576, with an empty ``build/``, took 2 hours 52 minutes, partly beside the end of signoff-13. Up to the third ECO round it repeated signoff-13, and the new step then acted as in the trial::

    eco: fanout23290 resized from sg13g2_buf_1 to sg13g2_buf_2, 141% of its worst limit before and 71% after
    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.278 ns), fast 0.251 ns
    check-power: PASS idle 3.1047 mW is 4.3% of sustained load 72.7515 mW (limit 15%)
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output

.. list-table::
   :header-rows: 1

   * -
     - signoff-10 (ece7527, release 1.0)
     - signoff-13 (58035e0)
     - signoff-14 (38f9576)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - Setup, slow, func (ns)
     - +0.270
     - +0.333
     - +0.333
   * - Hold, fast, func (ns)
     - +0.068
     - +0.069
     - +0.069
   * - Skew, slow / fast (ns)
     - 0.554 / 0.259
     - 0.509 / 0.251
     - 0.509 / 0.251
   * - Rule check
     - 0
     - 0
     - 0
   * - Cell area (um2)
     - 1,148,936
     - 1,148,874
     - 1,148,876

No cell moved in any antenna round of signoff-14 either, so the step of design review C8 has still not acted in a run.
