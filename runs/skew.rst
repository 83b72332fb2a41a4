Late branches in channel CH0
============================

The skew check of checks-2 read 0.600 ns at the slow corner on the sign-off parasitics, exactly the target::

    skew slow core_clk: 0.600 ns over 6851 clock pins, earliest 4.002 ns at u_chan.sample_0[8]_reg/CLK,
      latest 4.602 ns at u_tile.ram_addr[3][0]_reg/CLK

About 150 pins arrived after 4.50 ns and 27 before 4.05 ns. Every late pin is in channel CH0, whose clock comes from the CH1 row at y 805 um, runs west to the tile gap at x 1696 um, down the gap and back along CH0.

Diagnosis
---------

- ``u_tile.ram_addr[3][*]`` (9 flops, 4.600 to 4.602 ns): gate ``_092773_`` at (2168, 348) gets its clock at 4.089 ns from the gap buffer ``clkbuf_gap_5``, which hangs below a chain of delay buffers at y 805 (``delaybuf_160`` at 3.058 ns to ``delaybuf_155`` at 3.610 ns). The gate itself, a ``sg13g2_slgcp_1``, takes about 0.25 ns of the 0.51 ns from its clock to the flops.
- ``u_tile.ram_addr[0..2]`` (4.516 to 4.527 ns): gates at x 1211 to 1238 um behind ``clkbuf_gap_4`` and ``delaybuf_193``.
- ``u_tile.captured[4][*]`` and ``captured[1][*]`` (64 flops each, up to 4.562 ns): below their gates are five buffer levels, two of them repeaters of 160 to 193 um with a single load each.
- The early side is the SRAM lead (CHN, FFT2, TB2, FFT1 and TA2 clock pins at 4.005 to 4.045 ns) and ``u_chan.sample_*``, and it was left alone.

The ECO's existing step takes at most one delay buffer out of each late branch, and it timed at nominal capacitance, whereas sign-off reads the slow corner with 12% more. The flow's own extraction of the same database read 0.555 ns.

Fix
---

``flow/eco_skew.tcl`` runs in the ECO after the existing step. For every pin later than the earliest by more than 0.48 ns it walks up the tree and takes out the lowest buffer that drives a single load over at most 200 um, unless a pin below it would then come before the earliest pin of the tree. A buffer below another one that is taken out is kept, so no branch loses two delays. The ECO now also reads the extraction with the capacitance of the max and min RC corners (1.12 and 0.88 of nominal), so the step, the late-branch limit and the hold repair see the corners as sign-off does.

Trial (run eco-skew)
--------------------

On the routed database of route-eco2, with the step at 0.46 ns on nominal parasitics, the ECO took out ``clkbuf_1_0_0__041770_``, ``clkbuf_1_1_0__041770_``, ``clkbuf_1_0_0__041769_``, ``clkbuf_1_1_0__041769_``, ``delaybuf_193_core_clk`` and ``delaybuf_158_core_clk`` (0.095 to 0.152 ns each) and routed with 0 violations. Measured by the skew check on the trial's extraction scaled as sign-off scales it:

.. list-table::
   :header-rows: 1

   * -
     - checks-2
     - eco-skew
   * - Skew, slow (ns)
     - 0.600 (4.002 to 4.602)
     - 0.495 (4.005 to 4.500)
   * - Skew, fast (ns)
     - 0.253
     - 0.210
   * - Mean insertion delay, slow / fast (ns)
     - 4.255 / 1.932
     - 4.255 / 1.932

The insertion delay is unchanged. It is set by the chains at the root (30 ``sg13g2_buf_16`` from ``delaybuf_239`` to ``delaybuf_268`` on ``core_clk`` and the drive chains of the root gates), which restore the balance between the root gates' subtrees, so shortening it means building those subtrees again in the clock tree stage. That was not tried.

The trial's own timing at both corners with scaled parasitics moved from -0.143 to -0.161 ns setup (a routing change on ``u_carrier.mult_sin[12]``, whose clock arrivals are unchanged) and from -0.048 to -0.044 ns hold. The hold at ``u_tile.u_tb0.u_macro/A_ADDR[5]`` at the fast corner went from +0.077 to -0.025 ns, since ``ram_addr[3]`` now launches about 0.1 ns earlier and the ECO's hold repair still timed at nominal capacitance. Sign-off timing, the other checks and a clean build were not run on the trial.

Stronger gap buffer (run signoff-11)
------------------------------------

Signoff-9 and signoff-10 read 0.554 ns at the slow corner, 4 ps over the 0.55 ns that we aim at. Only the nine ``u_tile.ram_addr[3][*]`` flops are later than 4.478 ns::

    skew slow core_clk: 0.554 ns over 6851 clock pins, earliest 3.984 ns at u_chan.sample_0[8]_reg/CLK,
      latest 4.538 ns at u_tile.ram_addr[3][0]_reg/CLK

Their branch already loses ``delaybuf_158_core_clk`` to the repeater step, and its largest remaining stage is the gap buffer ``clkbuf_gap_5``, an ``sg13g2_buf_8`` that takes 0.301 ns to drive 0.125 pF of wire across CH0 to the gate ``_092773_``. Timed with the sign-off parasitics of signoff-9, the same cell as ``sg13g2_buf_16`` brings the flops from 4.538 to 4.496 ns.

Commit a099cc3 let the ECO's skew step give the strongest clock buffer to every weaker buffer on a late branch whose loads are all late. On the routed database of signoff-9 it resized ``clkbuf_gap_5`` alone, and the spread in the ECO's own timing fell from 0.508 to 0.468 ns. The clean run of that commit (``make signoff THREADS=8``, 2 hours 45 minutes beside another run) gave:

.. list-table::
   :header-rows: 1

   * -
     - signoff-10 (ece7527)
     - signoff-11 (a099cc3)
   * - Skew, slow / fast (ns)
     - 0.554 / 0.259
     - 0.508 / 0.250
   * - Setup, slow, func (ns)
     - +0.270
     - +0.333
   * - Hold, fast, func (ns)
     - +0.068
     - +0.069
   * - Sign-off verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)
   * - Rule check
     - 0 violations
     - 5 trunk violations

The rule check failed on two trunk nets of the ``captured`` tree, which were clean in signoff-10::

    VIOLATION trunk clknet_1_0_1__041769_ (buffer): 7.200 um on Metal3 at (2122.940 376.220) (2130.340 376.420)
    VIOLATION trunk clknet_3_3_0__041769_ (buffer): 13.440 um on Metal3 at (2152.700 383.780) (2166.340 383.980)

Both left the first ECO round's trunk pass on Metal4 and Metal5 (``route: 0 trunk nets with wire off Metal4 and Metal5``). The antenna rounds of that round mark the trunk wires as plain routed wires, so that a trunk net that takes a diode can be routed to it. Their first detailed route started from 282 markers around the new diodes in CH0, and the router ripped up the two nets beside its markers and routed them again with Metal2 and Metal3 (``route: 4 trunk nets with wire off Metal4 and Metal5``). The flow reports this but goes on. The resized buffer only changed where the diodes and markers fell. The same exposure exists in every run with antenna rounds after the trunk pass, and signoff-9 and signoff-10 had no trunk net rerouted there.

Commit 319d36b reverts the step, so the released flow is that of ece7527. The skew stays at 0.554 ns, within the 0.6 ns target and 4 ps over the aim. Before the resize can return, the antenna rounds must keep the trunk nets that take no diode out of the router's reach, or route any trunk net that they leave off Metal4 and Metal5 again on those layers alone. The second was tried once, and not committed.

Trial on signoff-11's database
------------------------------

The first round's antenna rounds were run again at 8 threads on signoff-11's ``5_3_eco_full.odb`` with a step added after them: the trunk nets with wire below Metal4 lose their wires, every other trunk wire is fixed, and the two nets are routed globally and in detail with Metal4 and Metal5 as the only layers. The antenna rounds gave the same counts as in signoff-11 (20, 2 and 1 nets breaking a rule) and left the same two nets below Metal4. The detailed route ended with 0 markers and no trunk net without wire, but only one net came out clean::

    trial: 2 trunk nets below Metal4: clknet_1_0_1__041769_ clknet_3_3_0__041769_
    trial: 0 markers after the trunk nets were routed again
    route: 1 trunk nets with wire off Metal4 and Metal5

The 7.56 um left on ``clknet_1_0_1__041769_`` are two upright Metal2 wires of 3.36 and 4.20 um, each joining the input pins of two ``sg13g2_buf_16`` of the same net that stand in adjacent rows at the same x (``clkbuf_3_0_0__041769_`` and ``clkbuf_3_1_0__041769_`` at x 1931.52 um, ``clkbuf_3_2_0__041769_`` and ``clkbuf_3_3_0__041769_`` at x 2119.68 um). The router counts such a wire as pin access, whatever the routing layers. The trunk pass, which computes pin access afresh in a session of its own, had reached the same pins by via stacks.

A second trial did the same in a session of its own, on signoff-11's ``5_3_eco_routed.odb``: the pin access read from the database was cleared as in the trunk pass, the two nets lost their wires, every other trunk wire was fixed, and the two nets were routed globally and in detail on Metal4 and Metal5 alone (8 threads, about 4 minutes). Both came out clean::

    trial2: 2 trunk nets below Metal4: clknet_1_0_1__041769_ clknet_3_3_0__041769_
    trial2: 0 markers
    route: 0 trunk nets without wire trial2:
    route: 0 trunk nets with wire off Metal4 and Metal5

Neither trial went on to fill, the later ECO rounds or sign-off.

Clean runs signoff-12 and signoff-13
------------------------------------

Commit 0116a0b made the second trial a flow stage (``flow/route_finish.tcl``). It runs in a session of its own after every set of antenna rounds and before fill, and does nothing where no trunk net has wire below Metal4. Commit 959ddfc put the stronger gap buffer back on top of it. Commit 58035e0 added two changes that act only in cases that did not arise in these runs (a cell moved by an antenna round's legalization, and the router's stray congestion report, see ``trunks.rst``). Signoff-12 is the clean run of 959ddfc and signoff-13 that of 58035e0, both ``make signoff THREADS=8`` from a fresh clone, side by side (2 hours 29 minutes each). Their ``6_final.def`` and ``5_eco.odb`` are byte-identical, since no cell moved in any antenna round (``route: 0 cells moved by the legalization`` in all five rounds of signoff-13).

The first ECO round left the same two trunk nets below Metal4 as in signoff-11, and the new stage routed them again::

    route: 4 trunk nets with wire off Metal4 and Metal5, see build/pnr/reports/5_3_eco_trunks.rpt
    route: 2 trunk nets below Metal4: clknet_1_0_1__041769_ clknet_3_3_0__041769_
    route: 0 routing violations after the trunk nets below the trunk layers were routed again
    route: 0 nets break an antenna rule after the trunk nets were routed again
    route: 0 trunk nets with wire off Metal4 and Metal5, see build/pnr/reports/5_3_eco_strays_trunks.rpt

The rule check and the skew check then passed::

    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.278 ns), fast 0.251 ns

.. list-table::
   :header-rows: 1

   * -
     - signoff-10 (ece7527)
     - signoff-11 (a099cc3)
     - signoff-12 and 13 (959ddfc, 58035e0)
   * - Skew, slow / fast (ns)
     - 0.554 / 0.259
     - 0.508 / 0.250
     - 0.509 / 0.251
   * - Setup, slow, func (ns)
     - +0.270
     - +0.333
     - +0.333
   * - Hold, fast, func (ns)
     - +0.068
     - +0.069
     - +0.069
   * - Rule check
     - 0
     - 5 trunk violations
     - 0
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)

The sign-off command failed both runs on one fanout buffer of the scan enable tree that the third ECO round made, which ``eco-electrical.rst`` describes with its fix.
