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
