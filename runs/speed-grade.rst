Speed grade of release 2.0: trial and first flow at 8.0 ns
=========================================================

Release 2.0 closes the block at 8.0 ns (125 MHz) with release 1.4.1's outline, pins, macro places and function. The run-end change was first folded into ``rtl/`` (commit ad1aa8f), so the trial is made on release 1.4.1's RTL as one tree, and the constraints then moved to 8.0 ns and 16.0 ns (0674f8d).

Trial at placement (speed-1)
----------------------------

Run speed-1 is ``make place THREADS=8`` of 0674f8d in a fresh build folder, followed by ``runs/trial_paths.tcl`` on its placed database. That script reads the database at the slow corner with placement parasitics and ideal clocks, the functional SDC (5% derates, 0.26 ns setup uncertainty) and the scan flops and clock gates of the placed netlist, and groups every endpoint within 1 ns of failing by the interface or unit at each end of its worst path.

Synthesis gave 49,325 cells without buffers and ties (49,471 for release 1.3's RTL), and the floorplan reported a start utilization of 51.88%::

    floorplan: cells 949149 um2, macros 1243849 um2, core 2600.64 x 1625.40 um, utilization 51.88%, aspect 1.600
    place: worst setup slack 0.061 ns, worst hold slack -0.700 ns, utilization 53.3%, 52.8% without the 1550 spares (21936 um2)

Grouped paths (``paths_by_group.txt``)::

    start -> end                                 endpoints   worst_ns  worst path
    port tile -> u_readout                             12      0.061  tile_tready -> u_readout.outstanding[2]_reg/D
    u_carrier -> u_tile                                20      0.193  u_carrier.start_delay[17]_reg/Q -> u_tile.last_row_lines[2]_reg/D
    u_fft -> u_fft                                     14      0.525  u_fft.u_stage2_rotator.sum[8]_reg/Q -> u_fft.u_stage2_rotator.k1_middle[21]_reg/D
    u_tile -> u_tile                                  384      0.593  u_tile.u_tb2.u_macro/A_DOUT[8] -> u_tile.captured[5][8]_reg/D
    u_carrier -> u_carrier                             18      0.602  u_carrier.entry_phase[1]_reg/Q -> u_carrier.mult_sin[9]_reg/D
    u_csr -> u_tile                                     4      0.625  u_csr.close_threshold[0]_reg/Q -> u_tile.close_distance[35]_reg/D
    u_readout -> u_tile                                 1      0.857  u_readout.rd_pixel[3]_reg/Q -> u_tile.ram_addr[1][4]_reg/D
    port tile -> gate of u_readout                      1      0.884  tile_tready -> _092559_/GATE
    u_chan -> u_chan                                    1      0.926  u_chan.tap0_2[3]_reg/Q -> u_chan.low0_3[19]_reg/D
    u_carrier -> gate of u_tile                         1      0.984  u_carrier.start_delay[17]_reg/Q -> _092540_/GATE

Only 457 endpoints lie within 1 ns of failing, and none fails. The tightest are the tile stream's ready into the readout's word counters and its gate, the line-end decision of the tile assembly (the carrier's line-start delay line into the row and line counters, and the event decision into the tile state's clock gate), the second rotator's pre-add, the tile SRAM read data into the capture flops (which the SRAM clocks' lead adds to after the tree), the carrier's sine lookup into its multiplier input, and the threshold crossing from ``ctl_clk``, whose line-start load negates a 36-bit threshold. The sample bus, the AXI4-Lite port and the tile stream outputs are not among them.

.. list-table::
   :header-rows: 1

   * - Placed database, slow corner
     - 8.51 ns (signoff-27, release 1.4.1's build)
     - 8.0 ns (speed-1)
   * - Worst setup slack
     - +0.508 ns
     - +0.061 ns
   * - Start utilization
     - 51.93%
     - 51.88%
   * - Spare clusters, cells
     - 56, 1,400
     - 62, 1,550

Placed timing at the slow corner is above the trial's bar of -0.4 ns (5% of the period) and above 0, so no RTL change was made and the RTL is frozen as release 1.4.1's (specification, Speed grade). The spare clusters follow the placement by rule (a cluster for every 250 um bin with 150 cells, two for 2,000), and the logic spreads differently at 8.0 ns, so 62 clusters are made where release 1.4.1 had 56. The rule and the cluster's mix are unchanged.

First flow to GDS (speed-1)
---------------------------

The same build went on with ``make gds THREADS=8``. Its route stage first stopped at the placement check after the antenna repair::

    [WARNING DPL-0005] Overlap check failed (2).
     clkbuf_balance_core_clk_0_65 (sg13g2_buf_4) overlaps clkbuf_balance_core_clk_0_64 (sg13g2_buf_4)
     u_cg_readout_drive_321663 (sg13g2_buf_4) overlaps ctl_clk_balance_1221683 (sg13g2_buf_4)
    [ERROR DPL-0033] detailed placement checks failed.

Both pairs abut in the clock tree database, and both cells of each pair are trunk cells, which the flow holds through every legalization. A legalization that holds both cells of an overlapping pair cannot part them, and ``repair_antennas`` is known to free held cells (README, open items). The route stage now frees the later cell of each overlapping pair, holds the rest, legalizes, and takes the freed cell clear of the supply links again, in an incremental route (``part_overlapping_cells`` in ``flow/route_procs.tcl``). It does nothing when no cell overlaps. On the second attempt it parted one pair (``ctl_clk_balance_1221683``) and the stage went on.

Figures at each stage, slow corner for setup and core skew, fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - ``core_clk`` spread (ns)
   * - clock tree (propagated, placement parasitics)
     - -0.048
     - +0.050
     - 0.520
   * - global route, after repair
     - -0.136
     - -0.005
     - 0.591
   * - routed, extracted, before the ECO
     - +0.017
     - -0.054
     - 0.640
   * - after ECO round 1, extracted
     - -0.001
     - -0.050
     - 0.692
   * - after ECO round 2, extracted
     - +0.118
     - +0.037
     - 0.691
   * - final
     - +0.077
     - +0.037
     - 0.610

At global route the worst path was a crossing from ``ctl_clk``, ``u_csr.close_threshold[0]_reg`` to ``u_tile.close_distance[23]_reg``, whose line-start load negates the 36-bit threshold in a ripple chain (-0.136 ns), and then the tile state's clock gate enable from ``u_tile.open_distance[37]_reg`` (-0.093 ns). Both were within the route stage's limit of -0.3 ns, and the routed repair closed them, so no RTL change followed.

Timing closed at 8.0 ns, but the spread of ``core_clk`` did not. The ECO's first round balances the tree on its own extraction (14 buffers in front of early clusters, seven late-branch buffers taken out), and its route then made the branch of ``u_tile.ram_addr[1]`` later again. The electrical round's clock pin slew step gave ``clkbuf_1_0__f__041622_`` an ``sg13g2_buf_16``, which took 0.08 ns back, and the final database read 0.610 ns, from ``u_chan.sample_2[0]_reg`` at 2.742 ns to ``u_tile.ram_addr[1][7]_reg`` at 3.353 ns. Traced from the pin, the clock of those registers goes from the tile gate ``_092488_`` north to ``clkbuf_0__041622_`` at (1480, 805) um, west to ``clkbuf_1_0__f__041622_`` at (1325, 820), and back east and south to the gap buffer ``clkbuf_gap_4`` at (1696, 386), which drives them in channel CH0. The other half of the subtree runs through two balance buffers and ended at 3.30 ns.

The tree could not balance this branch without help after routing. The gap step of the tree stage, which moves every load that its driver reaches only across a stack onto a buffer in the tile gap, left the gap buffer fed from the stage where the tree builder had clustered those loads, 370 um west of the branch, and the first ECO round's late-branch rule only takes out single-load buffers over short wires, of which this branch had none. The last ECO round now takes late branches back on its own extraction (``flow/eco_skew_trim.tcl``): while the spread is over 0.53 ns, each branch whose pins all come later than that loses its lowest such buffer, its weaker buffers get the strongest clock buffer, and a branch with no buffer to take out is fed from the net above the stage that it shares with other loads. We ran the last round again with the trim on speed-1's database (run speed-1b, in a copy of its build folder). It took ``clkbuf_balance_core_clk_0_154`` out (0.130 ns), fed ``clkbuf_gap_4`` from the input of ``clkbuf_1_0__f__041622_`` (0.168 ns), and gave ``clkbuf_balance_core_clk_0_153`` an ``sg13g2_buf_8``, for an estimated spread of 0.433 ns before the new wires were extracted. That trial's route is not a measurement of the trim. The bypass loop of the first version held its stage in ``$stage``, which also names the round's database, so the round wrote ``_b8a5f1c9c4550000_p_odb__dbInst_global.odb`` and exited with status 0, and the detailed route read the database of an earlier, stopped attempt, which had the buffer removal but not the bypass. Its final database read 0.614 ns, with ``clkbuf_gap_4`` still on ``clkbuf_1_0__f__041622_``. A second call of the round alone, with its messages flushed, showed the database written under that name, and the variable now has a name of its own (ac8d6ba). The trim's first routed use is the clean run.

Sign-off of speed-1
-------------------

``signoff run signoff/fdmd.toml -j 8`` on speed-1's final database, without ``--record``, passed 27 checks, ``slack`` (39 of 39, setup +0.194 ns at the slow corner, hold +0.062 ns at the fast one), ``clocks``, ``electrical``, ``equiv``, ``gatesim``, ``drc``, ``lvs``, ``ir`` and ``power`` among them. ``record`` failed as it must against release 1.4.1's figures at 8.51 ns. Two checks failed on the design::

    FAIL  goals        4 of 5 items passed
          fail clock_latency_ns: 3.0102 (at most 3)

    FAIL  rtl          4 of 6 items passed, 1070 s
          fail registers: 32 of 7374 registers' next states differ from the RTL: u_tile.ram_addr[1][0], ...
          fail macros: 18 of 2782 macro inputs differ from the RTL: u_tile.u_ta2.u_macro/A_ADDR[0], ...
          note: 9 registers of the final netlist have no partner: u_tile.ram_addr[0][10]_reg, ...

With the run-end logic in ``fdmd_csr``, Yosys's memory pass widened the six 9-bit words of ``u_tile.ram_addr`` into three of 18 bits, so the address registers took names that the RTL does not have (``ram_addr[0][10]``). Release 1.4.1 never met this, because its change was synthesized without widening (the former ``flow/synth_eco.tcl``) and its layout kept release 1.3's names. ``flow/synth.tcl`` now runs the coarse steps with ``memory -nowiden``. The new netlist has the 54 ``ram_addr`` registers of the RTL and 49,392 cells without buffers and ties, as release 1.4.1's patched copy had. The change of synthesis moves every later stage, so its effect is judged by the clean run below, not by speed-1.

The insertion delay of speed-1 came from its tree. At the first balance round the register spread was 2.216 ns (1.943 ns in release 1.4.1's build), so the balance chains added 172 buffers against 112 and the mean arrival after the tree was 2.894 ns against 2.705 ns, and the final 3.010 ns. The tree script is unchanged. The clean run's own tree, on the netlist without widening, came out with a spread of 1.932 ns at that round and a mean of 2.719 ns.

Clean run (signoff-28) and its last ECO round (signoff-28b, signoff-28c)
------------------------------------------------------------------------

Run signoff-28 is ``make signoff THREADS=8`` from a fresh clone of 4628681 with an empty ``build/``. It reached GDS in 1 hour 26 minutes. Two changes to the last ECO round's script came while it ran, and the round was then run again twice from the same routed database. Only ``flow/eco_skew_trim.tcl`` and ``flow/eco_electrical.tcl``, which that round alone reads, differ between these commits and 4628681, so every stage before the last round is the same as a clean run of the later commits would make it at 8 threads.

- Before the last round started, the checkout was moved to ac8d6ba (the trim's variable), and the ECO stage's input digest was written again by ``make build/digest/eco`` so that the later targets did not rebuild the stage. The round's trim fed 15 leaf buffers of the tile capture subtree from higher stages, and the routed result had a ``core_clk`` spread of 0.709 ns, against 0.585 ns on the extraction before the round. Its sign-off run, stopped in DRC, had failed ``clocks`` on one pin (``u_tile.ram_addr[2][5]_reg/CLK``, 157.59 ps at the typical corner against 150 ps) and passed ``slack``, ``electrical``, ``equiv``, ``gatesim``, ``lvs`` and ``ir``.
- signoff-28b ran the last round again at e4a70a4, without the bypass, in a copy of signoff-28's build folder (``/tmp/round4.sh`` of the session, which runs the round's four commands from the Makefile, writes the stage digest and calls ``make signoff``). The trim found nothing to take out, and the final spread was 0.580 ns.
- signoff-28c ran it at e9527dc, with the split of long clock leaves, in another copy. ``clkbuf_1_0__f__041726_`` handed ``clkbuf_gap_4`` and ``u_tile.ram_addr[2][5]_reg`` to ``clkbuf_leaf_split_0`` at (1636.8, 481.7) um.

Results of signoff-28b::

    FAIL  clocks       14 of 16 items passed, 178 s
          fail slew/func/typ_1p20V_25C: 157.59 ps (at most 150), u_tile.ram_addr[2][5]_reg/CLK; 1 of 7281 pins over
          fail slew/shift/typ_1p20V_25C: 157.59 ps (at most 150), u_tile.ram_addr[2][5]_reg/CLK; 1 of 7281 pins over
    SIGNOFF FAIL fdmd (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.584 ns (flops alone 0.584 ns, ctl_clk 0.442 ns), fast 0.276 ns
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 977 976 978 976 977 978 442 (chain 7 on ctl_clk), 7281 of 7281 scan flops
    PASS lef-compare: build/pnr/views/fdmd.lef has the outline and pins of flow/abstract_1.4.1.json, 285 pins with 352 shapes, size 2631.36 by 1655.64 um

Setup met at every corner (+0.162 ns slow, +1.460 ns typical, +2.200 ns fast in ``func``, +1.676 ns slow in ``shift``), and so did hold (+0.050 ns fast). The worst setup path is again ``tile_tready`` into the enable of one of the readout's clock gates, ``_092623_/GATE``, and 15 endpoints lie within 0.5 ns of failing, all from ``tile_tready``. The goals passed: ``period_ns`` 8.0, ``clock_power_mw`` 10.64 and ``clock_latency_ns`` 2.83 (the mean ``ctl_clk`` arrival, which the goal takes). The first power check of signoff-28b ran the bench at 8.51 ns, a value written into ``tests/signoff/check_power.sh``; from 40e2b19 it takes the period from ``design.json``, and the figures in the README are from the run again at 8.0 ns.

The slew miss is a leaf net of the tile gate, ``clknet_1_0__leaf__041726_``, from ``clkbuf_1_0__f__041726_`` at (1009, 822) um to three address registers of ``ram_addr[2]`` nearby, ``u_tile.ram_addr[2][5]_reg`` at (1577, 576) and the gap buffer ``clkbuf_gap_4`` at (1697, 387). The last ECO round gave the driver an ``sg13g2_buf_16`` for its slew of 0.306 ns, which left 0.208 ns at the slow corner, under the round's 0.210 ns. That bound assumes that the slow corner's slew is at least 1.48 times the typical one, which held for the pins of signoff-23 where it was set, but on this long wire the ratio was 1.32. signoff-28c split the far loads onto a second buffer, and the pin passed, but the neighbouring leaf ``clknet_4_7__leaf_clk_tile_regs``, 880 um from its ``sg13g2_buf_8`` at (1033, 807) to four tile registers near (1650, 540), rose from 146 to 161 ps once routed, with three more pins over. Both leaves are loads that the tree builder clustered north of the tile stacks and that reach channel CH0 across them, which the tree stage's gap buffers are meant to prevent. That, or a clock pin check at the typical corner in the ECO stage, is the next attempt.

Base digest. ``eco/base.digest`` was written by ``make base-digest`` from signoff-28b's GDS (9 layers in 6.8 s), and ``make check-base-digest-bad`` passed on that GDS and failed on each bad input (a moved cell, an added cell, an emptied pSD layer, an extra layer and a cut-off file), in 42 s. The metal-only trial on signoff-28b's database is in ``runs/metal-eco-2.0.rst``.
