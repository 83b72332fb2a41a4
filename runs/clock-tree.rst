Clock tree rebuild (release 1.2)
================================

Release 1.1 spent 29.50 mW of its 72.75 mW standard-cell load power in the clock group (project power check, typical corner, workload activity) and 2.76 of its 3.10 mW idle figure. The sign-off command gave ``clock_power_mw`` 26.27 and ``clock_latency_ns`` 4.22, the mean ``ctl_clk`` arrival at the slow corner. The final netlist of signoff-14 had 2,762 ``sg13g2_buf_16`` in the tree, and each root gate drove its trunk through 5 to 11 of them in series, chosen to give back the arrival that the tree builder first gave its subtree.

We rebuilt the tree on the placed database of signoff-14 and judged every trial on the tree database, before any routing. Each trial ran ``flow/cts.tcl`` at 4 threads with its settings, and then a short script of our own read the tree database with placement parasitics on the trunk layers' RC, the slow, typical and fast libraries, and signoff-14's bench activity (``workload`` and ``idle``), and reported the clock cells by size, the mean arrival and spread per clock and corner, and the clock group of ``report_power`` at the typical corner. On signoff-14's own tree database that script gave a clock group of 29.67 mW and an idle clock group of 2.75 mW, within 1% of the project power check on the final database, so the trials are compared on it. Two trials also went through global route and repair (``flow/route.tcl``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - buf_16 / buf_8 / buf_4
     - Clock group, load / idle (mW)
     - Mean arrival slow, core / ctl (ns)
     - Register spread slow / fast (ns)
     - Setup slow at the tree (ns)
   * - signoff-14
     - released tree: buf_4, buf_8, buf_16, root buffer buf_16, 100 um
     - 2,734 / 8 / 24
     - 29.67 / 2.75
     - 4.021 / 3.975
     - 0.467 / 0.303
     - -0.162
   * - e1
     - tree buffers buf_2, buf_4, buf_8, root buffer still buf_16
     - 1,286 / 1,477 / 27
     - 22.46 / 2.48
     - 4.206 / 4.191
     - 0.431 / 0.260
     - -0.165
   * - e2
     - a repeater every 300 um
     - 1,420 / 714 / 22
     - 19.83 / 2.02
     - 3.454 / 3.447
     - 0.466 / 0.276
     - -0.049
   * - e3
     - leaf buffer buf_4
     - 1,434 / 348 / 387
     - 18.28 / 2.04
     - 3.475 / 3.489
     - 0.450 / 0.269
     - -0.437
   * - e4
     - root buffer buf_8, 200 um, root gate subtrees matched to the slowest
     - 6 / 1,949 / 441
     - 14.52 / 1.37
     - 3.864 / 3.925
     - 0.420 / 0.267
     - +0.035
   * - e5
     - tree builder without insertion delay
     - 7 / 1,741 / 714
     - 13.83 / 0.88
     - 3.485 / 3.502
     - 2.749 / 1.312
     - +0.057
   * - e6
     - e5 without dummy loads
     - 7 / 1,741 / 716
     - 13.01 / 0.85
     - 3.483 / 3.498
     - 2.750 / 1.312
     - +0.068
   * - e7
     - e4 without dummy loads, latency buffers taken out, wide nets split
     - 6 / 1,746 / 561
     - 12.05 / 0.67
     - 2.981 / 3.010
     - 0.427 / 0.246
     - -0.331
   * - e8
     - 300 um
     - 6 / 1,572 / 504
     - 11.26 / 0.64
     - 2.704 / 2.651
     - 0.455 / 0.266
     - -0.298
   * - e9
     - branch balance in ``ctl_clk`` too, chains in front of early SRAM clock pins
     - 6 / 1,572 / 541
     - 11.44 / 0.65
     - 2.704 / 2.756
     - 0.455 / 0.266
     - -0.299
   * - e10
     - 400 um
     - 6 / 1,576 / 542
     - 11.39 / 0.63
     - 2.623 / 2.644
     - 0.463 / 0.280
     - -0.394

The sizes of the first three trials did not reach the leaves. The tree builder put its root buffer on the last level of every subtree as well (964 ``sg13g2_buf_16`` driving five or six flops each in e3), so only a root buffer of ``sg13g2_buf_8`` took them out (e4). The drop in e4 also shows the first fault of the root drivers. Matching every root gate subtree to the slowest one, rather than to the arrival that the tree builder first gave it, cut the chains behind the gates, but the tree builder had already padded every subtree to its own estimate of the slowest gated one, which it makes with the gates driving their trunks unaided. Those are the ``delaybuf_*`` chains, up to eleven in series at the root of ``core_clk`` and six behind the table gate in e4.

Building without insertion delay (e5, e6) left some registers 2.7 ns early, and the branch balance could not reach them. Taking the tree builder's latency buffers out after the tree is built (e7) kept its clustering and gave the same least-delay subtrees, 209 to 240 buffers fewer, and the branch balance then brought the registers back within 0.40 ns. Without those buffers every SRAM clock pin came 0.45 to 0.98 ns ahead of the mean register arrival (e8), past the 0.30 ns lead, and the ``ctl_clk`` registers spread over 0.59 ns. The chains in front of the SRAM pins and the branch balance in ``ctl_clk`` (e9) fixed both::

    cts: SRAM balance round 0, 10 early SRAM clock nets, 38 buffers added, aim 2.560 ns
    cts: ctl_clk balance round 1, register spread 0.209 ns

Above 100 um the tree builder gives 10 to 18 subtree roots 16 loads, twice the kit's fanout limit. Each half of such a net now gets a ``sg13g2_buf_8`` (20 to 36 buffers).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup slow before / after repair (ns)
     - Hold fast after repair (ns)
     - Mean arrival slow, core / ctl (ns)
     - Spread slow / fast (ns)
     - Overflow
   * - signoff-14
     - -0.707 / -0.173
     - +0.009
     - 4.199 / 4.111
     - 0.592 / 0.307
     - 0
   * - e9 (300 um)
     - -0.725 / -0.035
     - +0.012
     - 2.786 / 2.843
     - 0.519 / 0.261
     - 0
   * - e11 (400 um)
     - -0.822 / -0.344
     - not reached
     - 2.700 / 2.730
     - 0.550 / 0.320
     - 0

e11 is e10 with the root gate chains counted down rather than rounded, and its tree equals e10's. It stopped the routing stage, which detailed-routes only a global route within 0.3 ns of setup::

    Error: route.tcl, 84 route: worst setup slack -0.344 ns at global route

The worst paths of the new trees are those of release 1.1, from ``tile_tready`` to the enable of an inferred clock gate (``_092768_``, ``_092779_``). The gate takes its clock high in its subtree, 1.98 ns after the port against a mean register arrival of 2.94 ns in e9, so the shorter tree moved both together and gave the path no room. The flow therefore takes 300 um, which routed with 35 ps of setup open before the ECO rounds, against 173 ps in signoff-14. e12 ran the committed script at 400 um and reproduced e10 exactly, and e13 ran it at 300 um and reproduced e9's tree. Its route was stopped to leave the cores to the clean run below.

Clean run signoff-15 (6bfb7b1, stopped)
---------------------------------------

``make signoff THREADS=8`` from a fresh clone of 6bfb7b1 repeated e9 through global route, with the same figures. The trunk pass routed the 700 trunk nets on Metal4 (50,409 um) and Metal5 (82,364 um) alone. On the extraction before the first ECO round the tree read::

    corner   clock       pins   mean_ns   reg_min   reg_max   skew_ns
    slow     core_clk    6851     2.830     2.448     3.213     0.765
    slow     ctl_clk      439     2.996     2.716     3.127     0.411
    fast     core_clk    6851     1.170     1.012     1.325     0.313

Release 1.1 read a core spread of 0.764 ns at the same point, and its first ECO round took it to 0.510 ns by taking short repeaters out of late branches. Here the round took eight chain buffers out and gave 20 leaf buffers an ``sg13g2_buf_8``, and the next extraction still read 0.740 ns. The late pins are about 320 tile capture registers (``u_tile.captured[0]`` and ``[1]``) under two inferred gates in CH0, fed from the tile gap, whose subtrees each carry one split level::

    late: 3.189 u_tile.captured\[1\]\[42\]_reg/CLK  clkbuf_4_14__f__041770_ < clkbuf_split_29 < clkbuf_0__041770_ < _092784_ < clkbuf_leaf_0_clk_tile < clkbuf_gap_1 < ...

They came out of routing 0.17 ns later against the rest than the tree's estimate showed, with no short repeater on their path. The routed ``ctl_clk`` chain also came out 0.167 ns late against ``core_clk``, and its mean of 2.996 ns lay on the 3.0 ns goal. The run was stopped in its second ECO round, since both faults would stand to the end. Two steps were added to the first ECO round, both on its extraction:

- The ``ctl_clk`` root chain is trimmed until its mean register arrival is within half a stage of ``core_clk``'s (dda2fae). On this extraction alone it takes one buffer out, for a gap of +0.033 ns. In signoff-16 it ran after the late-branch steps, read a gap of +0.208 ns and took two out::

      eco: ctl_clk +0.208 ns from core_clk on the extraction, -2 buffers in its root chain of 13

- Every leaf net with a pin more than 0.53 ns before the latest one gets the fewest ``sg13g2_buf_4`` in front of its sinks that bring it up to that floor (3ec334b). On this extraction it adds 410 buffers to 284 clusters, and on the placement estimate of the new nets it gives a spread of 0.530 ns with the mean register arrival 0.029 ns later. Moving whole branches to the same floor instead, as the tree stage does, raised the mean by 0.15 ns, because the front subtree as a whole fits the window and moved with its earliest leaf.

Signoff-16 (dda2fae) was stopped with signoff-15 in its first ECO round, since it had the same tree and lacked the second step.

Clean run signoff-17 (3ec334b, failed)
--------------------------------------

Signoff-17 stopped in its first ECO round, right after the new steps::

    eco: 410 buffers delay 284 clock clusters earlier than 2.689 ns, latest pin 3.219 ns
    eco: ctl_clk +0.177 ns from core_clk on the extraction, -1 buffers in its root chain of 13
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The step had made its 410 buffers and their nets before the round's incremental global route and its estimate, and the estimate found no route for them. Made after the incremental start but before the estimate, they gave the same error, and made after the estimate they gave ``EST-0104`` (inconsistent parasitics state) in ``repair_design``. Both were tried on signoff-17's route and extraction. The skew step now only plans the buffers, and the round makes them after its repair, inside an incremental route of their own with the trunk cells held through their legalization (5a9b0c6). On the same database that order ran through the trunk pin step without an error, with 1,100 trunk nets against 700, since a leaf net in front of a new chain becomes a trunk. Hold at the delayed registers is left to the routed rounds.

Clean run signoff-18 (5a9b0c6, not finished)
---------------------------------------------

Signoff-18 passed the point where signoff-17 stopped, and its first ECO round made the early-leaf buffers and routed the block again::

    eco: 410 buffers to delay 284 clock clusters earlier than 2.689 ns, latest pin 3.219 ns
    eco: ctl_clk +0.208 ns from core_clk on the extraction, -2 buffers in its root chain of 13
    eco: 410 buffers in front of early clock clusters, 1100 trunk nets
    route: 1 trunk nets left to the full route: clknet_4_6_0_clk_tile_regs
    route: 2 trunk nets below Metal4: clknet_4_7_0_clk_tile_regs clknet_4_6_0_clk_tile_regs

The trunk pass routed 1,099 of the 1,100 trunk nets on Metal4 and Metal5 alone and left one to the full route, which took it, and after the antenna rounds a second one, partly onto Metal2 and Metal3. Both are leaf-level nets of the free registers of the tile gate. The stage that routes such nets again on Metal4 and Metal5 alone then held 4 routing violations through more than 55 detailed-route iterations of about five minutes each, and the run was still in it when this record was written. In release 1.1 the same stage routed its two nets at once. The cause was not known when the run was stopped, and the next section gives it.

Signoff-18 has therefore not reached the second ECO round, and there is no extracted figure of the rebuilt tree after the ECO, no sign-off run and no project check. The figures of the rebuilt tree so far are those of the tree stage and of global route above, and the extraction before the first ECO round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-14)
     - Rebuilt tree (signoff-15 to signoff-18)
   * - Clock group, workload, typical, tree database (mW)
     - 29.67 (29.50 on the final database)
     - 11.44
   * - Idle clock group, typical, tree database (mW)
     - 2.75 (2.76 on the final database)
     - 0.65
   * - Mean insertion delay slow, core / ctl, tree database (ns)
     - 4.021 / 3.975
     - 2.704 / 2.756
   * - Mean insertion delay slow, core / ctl, first extraction (ns)
     - 4.174 / 4.154
     - 2.830 / 2.996
   * - Core spread slow / fast, first extraction (ns)
     - 0.764 / 0.343
     - 0.765 / 0.313
   * - Setup slow, first extraction (ns)
     - +0.045
     - +0.103
   * - Standard-cell area at the tree (um2)
     - 1,138,011
     - 1,047,349

Cause of the signoff-18 failure (trial f1)
------------------------------------------

All four markers of the stage lay on one net and on one supply link, in ``5_3_eco_strays_drc.rpt``::

    violation type: Short
        srcs: net:VSS net:clknet_4_6_0_clk_tile_regs
        bbox = (1616.2590, 530.3150) - (1616.2610, 530.6050) on Layer Metal4
    violation type: Metal Spacing
        srcs: net:VSS net:clknet_4_6_0_clk_tile_regs
        bbox = (1616.8600, 538.7600) - (1617.0200, 538.9600) on Layer Metal4

The VSS shape is the upright Metal4 link from x 1616.26 to 1616.86 um. On signoff-18's routed database ``clknet_4_6_0_clk_tile_regs`` drives a single ``sg13g2_buf_4`` (``clkbuf_eco_balance_244``) and carries five ``sg13g2_antennanp`` diodes, two of them (``ANTENNA_206``, ``ANTENNA_209``) right under that link. The net was a leaf net of the tile gate, 350 um from its ``sg13g2_buf_8`` at y 900 um down to its registers at y 530 to 550 um, and the round's first antenna repair gave it the diodes beside those registers. The early-leaf step then put a buffer in front of all its registers, which made it a trunk net, so every later route reached the diodes by a via stack from Metal4, and the stack at x 1616.26 um sits on the link. The trunk pin step moves only the trunk cells clear of the links, and it left diodes out.

The step now moves an antenna diode on a trunk net clear of the links like a trunk cell, and every routed antenna round runs it on the diodes that it adds (d147597). Trial f1 ran that step at 4 threads on signoff-18's database after its antenna rounds (``5_3_eco_routed.odb``). It moved the three diodes within reach of the link and, in the legalization, a tie cell and two flops beside them, routed the torn nets, and then ran the stage that had failed::

    route: 2 trunk nets below Metal4: clknet_4_7_0_clk_tile_regs clknet_4_6_0_clk_tile_regs
    route: 0 routing violations after the trunk nets below the trunk layers were routed again
    route: 0 trunk nets with wire off Metal4 and Metal5

The route ended in its fifth iteration, against more than 55 in signoff-18.

f1 then ran the rest of the ECO stage and the final stage with the committed scripts at 4 threads, and ``signoff run --only slack,clocks,electrical,power,goals`` on its final database, to see the later rounds before the clean run reached them. Its database is not a clean build, since its first round moved the diodes after the antenna rounds rather than before the trunk pass. The rounds read, on the extraction before each:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup slow (ns)
     - Hold fast (ns)
     - Mean slow, core / ctl (ns)
     - Core spread slow / fast (ns)
   * - before the second round
     - +0.079
     - -0.051 (8 endpoints)
     - 2.828 / 2.739
     - 0.492 / 0.244
   * - before the third round
     - +0.083
     - +0.035
     - 2.820 / 2.739
     - 0.508 / 0.244
   * - final
     - +0.083
     - +0.035
     - 2.820 / 2.739
     - 0.508 / 0.244

The five sign-off checks that ran passed, and the two clock goals passed on their figures, ``clock_power_mw`` 10.725 (at most 18) and ``clock_latency_ns`` 2.8208 (at most 3), with setup +0.286 ns, hold +0.063 ns and a clock slew of 131 ps. ``goals`` still failed as a check, since the two older goals need figures from checks that this run left out.

Clean run signoff-19 (d147597, stopped)
---------------------------------------

Signoff-19 ran ``make signoff THREADS=8`` from a fresh clone of d147597 and repeated signoff-18 through the extraction before the first ECO round, figure for figure. In that round the trunk pin step now moved 50 cells clear of the links, against 47 in signoff-18, and the trunk pass routed every trunk net on the trunk layers::

    eco: 410 buffers in front of early clock clusters, 1100 trunk nets
    route: 50 of 2670 trunk cells moved clear of the Metal4 supply links
    route: 1100 trunk nets routed alone with 0 violations
    route: 1 trunk nets below Metal4: clknet_4_7_0_clk_tile_regs
    route: 0 routing violations after the trunk nets below the trunk layers were routed again

We stopped it there, 53 minutes in, to give its cores to signoff-20. Its pending list still held the two goal rows, and the sign-off command fails a pending row under which nothing fails (``nothing fails under the pending row ...: remove the row``, seen with a test row on release 1.1's build), so with the goals met its verdict could not have been SIGNOFF PASS.

Clean run signoff-20 (140bd24, signed off)
------------------------------------------

Signoff-20 ran ``make signoff THREADS=8`` from a fresh clone of 140bd24 with an empty ``build/`` and an empty pending list. It repeated signoff-19 through the first ECO round, and its trunk pass again routed all 1,100 trunk nets on the trunk layers alone. In that round the trunk pin step moved the three diodes of ``clknet_4_6_0_clk_tile_regs`` within reach of the link (``ANTENNA_206``, ``ANTENNA_208``, ``ANTENNA_209``, read from the round's database against signoff-18's). The routed antenna rounds moved no diode. The rounds read, on the extraction before each:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup slow (ns)
     - Hold fast (ns)
     - Mean slow, core / ctl (ns)
     - Core spread slow (ns)
   * - before the second round
     - +0.072
     - -0.051 (7 endpoints)
     - 2.829 / 2.742
     - 0.505
   * - final (flow timing)
     - +0.077
     - +0.039
     - 2.821 / 2.741
     - 0.523

The sign-off run ended in SIGNOFF PASS (29 passed) and all five project checks passed. Its clock figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-14)
     - Release 1.2 (signoff-20)
   * - ``clock_power_mw`` (sign-off, goal at most 18.0)
     - 26.27
     - 10.72
   * - ``clock_latency_ns`` (sign-off, slow, goal at most 3.0)
     - 4.22
     - 2.82
   * - Clock group, workload, typical (project power check)
     - 29.50 mW of 72.75 mW
     - 12.12 mW of 54.97 mW (22%)
   * - Clock group, idle, typical (project power check)
     - 2.76 mW of 3.10 mW
     - 0.67 mW of 1.00 mW
   * - Core spread, slow / fast (skew check)
     - 0.509 / 0.251 ns
     - 0.523 / 0.251 ns
   * - Clock net drivers ``sg13g2_buf_16`` / ``buf_8`` / ``buf_4``, final database
     - 2,726 / 7 / 24
     - 6 / 1,591 / 922
   * - Standard-cell area (um2)
     - 1,148,876
     - 1,066,352
   * - Worst setup, func, slow
     - +0.333 ns, ``tile_tready`` to the enable of ``_092779_``
     - +0.354 ns, ``tile_tready`` to the enable of ``_092767_``

The driver counts come from a short script of ours that reads the clock nets of each final database and counts the master that drives each one; the 142 clock gates (``sg13g2_slgcp_1``) are the same in both. The worst setup path is still the port path into an inferred clock gate, 21 ps better than in release 1.1, followed by ``u_carrier.entry_phase[3]`` to ``u_carrier.mult_cos[12]`` at +0.382 ns. The core spread is 14 ps wider than release 1.1's and inside the 0.55 ns aim. ``ctl_clk`` spreads over 0.393 ns at the slow corner against 0.278 ns, since the rebuilt tree puts no latency buffers into it. The skew target covers the core domain alone, and every crossing passes the sign-off timing. Hold at the fast corner is +0.066 ns against +0.069 ns.
