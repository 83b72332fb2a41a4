Run-end interrupt as a metal-only change
========================================

Release 1.4 adds ``IRQ_STATUS`` bit 3 ``RUN_END`` and ``IRQ_ENABLE`` bit 3 to release 1.3 in the spare cells and the metal and via layers alone (interface description, Registers; specification, Acquisition). ``eco/run-end/change.txt`` describes the change on the release 1.3 netlist, and ``make metal-eco ECO=eco/run-end`` makes it. We developed it in three trial runs of the stage at 4 threads on signoff-24's routed database, which is release 1.3 as built, and checked the equivalence on the third. None of the trials is released; the release is the clean run in ``release.rst``.

Trial 1: first design
---------------------

The first RTL sampled the ``STATUS`` copy of ``RUNNING`` (``running_mirror``) twice on ``ctl_clk`` and set the bit when the second sample was high and the first low. The change took four spare flops and eleven gates of clusters c26 and c27 and routed with 0 violations, no changed net over an antenna rule, rule check 0 and the nine base layers equal, in 12 min 45 s. The design review of that RTL (``doc/design_review.rst``, row E1) then showed a lost run end: when ``ACQ_EN`` is set again during the flush and the ADC comes back one cycle later than its old phase, ``RUNNING`` is low for a single core cycle, and with one ``ctl_clk`` phase neither sample sees it. The earlier bench run of the first design's cases saw such lows in simulation (``RUNNING low for at least 1 core cycles ... 1 and 1 single cycles seen and missed by ctl_clk``). We replaced the sampling by a toggle on ``core_clk``, as the other core events cross, and did not keep this trial.

Trial 2: an antenna on a tapped net
-----------------------------------

The toggle needs the inverse of ``running``. The first description took it from ``_004577_``, the inverter output that already exists beside ``u_smp_in.running_reg``, and bound the NAND3 that used it in cluster c26. The stage stopped after its detailed route::

  eco: 0 routing violations
  eco: antenna round 0, 1 changed or rerouted nets break a rule: _004577_

``_004577_`` also reaches ``place10868``, 310 um west and 280 um south of the inverter. Routed again whole, it took a long Metal3 run to that buffer's input, with a cumulative area ratio of 351 against 200 on Metal3 (``reports/eco_antenna_0.rpt``). The input's own route of that net passed. The jumper round could not mend a routed net, as ``metal-eco.rst`` explains, so we changed the binding instead of the route.

Trial 3: as released
--------------------

The description now takes the inverse of ``running`` from ``_002637_``, the next state of ``running_mirror`` (``running`` and ``core_clr_n``), which is a 3 um net beside ``running_mirror``. The toggle's next state is cleared by ``core_clr_n`` anyway, so the product is the same. The core reset term comes from ``u_core_rst.stage2``, ahead of the reset buffer tree, and the toggle logic is bound to cluster c27 by name. The stage passed in 12 min 43 s::

  eco: 54 nets changed (19 new), 35 of them lose their wire
  eco: 0 routing violations
  eco: antenna round 0, 0 changed or rerouted nets break a rule:
  eco: 237472 cells, each with the master, location and orientation of the input
  eco: 3 other nets were rerouted by the router around the change
  check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/eco/run-end/6_final.odb
  PASS base-layers: 9 layers equal in /var/cache/fdmd-clean16/pnr/6_final.gds and build/eco/run-end/6_final.gds (8.9 s)

The flops were placed on their clock leaves and scan links by hand, and every other gate went to the nearest free spare:

.. list-table::
   :header-rows: 1

   * - Flop
     - Spare
     - Clock leaf
     - Scan link
   * - ``run_toggle`` (``core_clk``, no reset)
     - ``spare_c27_sdfrbpq_1_0``
     - ``clkbuf_eco_balance_303_net``
     - ``u_csr.running_mirror_reg``, then ``u_smp_in.front_busy_reg``, all on that leaf
   * - ``run_seen`` (``ctl_clk``, no reset)
     - ``spare_c27_sdfrbpq_1_1``
     - ``clknet_3_0__leaf_ctl_clk_regs``
     - after ``u_csr.write_addr[2]_reg``, before ``u_csr.table_busy_reg`` (same leaf)
   * - ``IRQ_STATUS`` bit 3
     - ``spare_c26_sdfrbpq_1_0``
     - ``clknet_3_4__leaf_ctl_clk_regs``
     - after ``u_csr.drop_new_reg``
   * - ``IRQ_ENABLE`` bit 3
     - ``spare_c26_sdfrbpq_1_1``
     - ``clknet_3_4__leaf_ctl_clk_regs``
     - before ``u_csr.tile_new_reg`` (same leaf as both)

Putting each flop between two flops of its own leaf keeps the new scan links at the skew of one leaf, so they need no hold buffer, which the stage cannot add. The two flops without a reset share the tie cell of a nearby flop without a reset (``u_csr.running_mirror_reg``, ``u_csr.write_addr[2]_reg``), because the cluster's high tie already drives its seven loads. The router also rerouted ``_004480_`` and two gated clock leaves of the carrier beside c26 (``clknet_3_7__leaf__041787_``, ``clknet_3_5__leaf__041785_``).

The worst setup and hold through the taken spares, from the stage's own timing on the new extraction (``reports/eco_func_spares.rpt``), were +3.577 ns setup at the slow corner (``spare_c27_nand2_1_1``, the ``run_end`` term, on the core-to-control path of one core period) and +0.189 ns hold at the fast corner (``spare_c27_sdfrbpq_1_1``, the copy ``run_seen``). The whole block's timing in the stage's report was +0.386 ns setup at the slow corner and +0.034 ns hold at the fast one in ``func``, as on the input.

Equivalence
-----------

The sign-off command's ``equiv`` first failed on the trial database against the new RTL synthesized by ``flow/synth.tcl``::

  FAIL  equiv        4 of 6 items passed, 225 s
          fail registers: 18 of 7285 registers' next states differ from the synthesised netlist: u_tile.ram_addr[1][0]_reg, ...
          note: 9 registers of the final netlist have no partner: u_tile.ram_addr[4][0]_reg, ...

Yosys had widened the memory ``u_tile.ram_addr`` by a factor of two in the new synthesis (``Widening base width of memory u_tile.ram_addr in module fdmd by factor 2``), which it had not done for release 1.3, although ``fdmd_tile.sv`` is unchanged. Its six 9-bit words became three of 18 bits, so the address registers took other names. The base synthesis of release 1.3 from the reversed patch is identical to signoff-24's netlist, so the flow itself is stable and the difference comes from the change elsewhere. ``flow/synth_eco.tcl`` runs ``flow/synth.tcl`` with ``memory -nomap -nowiden`` in place of Yosys's coarse memory step, and ``make eco-synth`` uses it for the reference netlist. With it::

  PASS  equiv        6 of 6 items passed, 43 s

The whole sign-off command then ran on trial 3's database without ``--record`` (``signoff run signoff/fdmd.toml -j 4``, 67 minutes). Every check passed but ``record``, which compared the figures with release 1.3's ``runs/signoff.csv`` and found 1,772 excepted endpoints against 1,762; the release's own clean run records its figures anew. ``frozen`` passed 8 of 8 items with the four taken flops excepted from the clock tree, and reported 0 cells added, removed, resized or moved and 57 nets rerouted. ``gatesim`` passed the bench, ``test=run_end`` included, on the changed netlist. The project's checks on the same database passed (``check-skew`` once the sign-off parasitics were in place), and ``make views`` wrote the 16 files.

Bench
-----

The reference model and the case generator record how each run ends, and every ``IRQ_STATUS`` read that includes bit 3 expects it from the model. A new case, ``test=run_end``, ends runs by a disable and by stopped streams, sets ``ACQ_EN`` again during a flush, asserts a core reset in a run and in a flush, asserts a control reset in a run and one held over a flush end, clears bit 3 around its set edge in eight rounds, and moves the ADC's phase so that ``RUNNING`` is low for a single core cycle twice, once between and once across ``ctl_clk`` edges. The check bench adds the rule that ``RUN_END`` is set exactly at the first ``ctl_clk`` edge after the core edge at which ``running_mirror`` falls with ``core_rst_n_sync`` high, while both domains are out of reset, and never otherwise. The existing checks were kept; expected values changed only in reads of bit 3.

Each new check was seen to fail on a bad input, in simulations of the benches run outside the sign-off command:

- On the release 1.3 RTL the main bench failed in 11 of its 12 runs (only ``test=idle``, which has no run, passed), for example ``read 020: 00000002, expected 00000008 (mask 00000008)`` in ``test=workload``, ``read 024: 00000007, expected 0000000f (mask ffffffff)`` and ``ctl_irq is 0, expected 1`` in ``test=registers``, and in ``test=run_end`` ``ctl_irq rise 0 missing (expected in 1793..1829)`` and the reads after both single-cycle lows, ``read 020: 00000000, expected 00000008``. The check bench does not build on that RTL, and with its set term tied to 0 in a copy of the bench it failed with ``RUN_END not set at the first ctl_clk edge after running_mirror fell``.
- The first design (two samples of ``running_mirror`` on ``ctl_clk``) failed the main bench at the read after the single-cycle low (``read 020: 00000000, expected 00000008``) and the check bench with ``RUN_END set at a ctl_clk edge that follows no run end`` and ``RUN_END not set at the first ctl_clk edge after running_mirror fell``.
- ``run_end`` without its ``core_clr_n`` term failed both benches (``RUN_END set at a ctl_clk edge that follows no run end``; ``read 020: 00000008, expected 00000000``), and a set that loses to a clear in the same cycle failed both (``RUN_END cleared in the cycle that sets it``; ``ctl_irq rise 7 missing``).

The sign-off command's bench, coverage and mutant checks then passed on the release RTL with the new case: 16 of 16 bench items, 100% of lines and 99.3% of branches, and 29 of 30 mutants and 20 of 20 control mutants (90% and 90% by the main bench alone), as in release 1.3. No drawn mutant fell in the run-end logic, and mutant 7 is still the only survivor.

Spares and nets of the release
------------------------------

The release's clean run (signoff-26, ``release.rst``) bound the description exactly as trial 3 did. Every gate and its spare:

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Position (um)
   * - ``mirror_live_n``
     - nand2
     - ``spare_c27_nand2_1_0``
     - 1415.04, 1564.92
   * - ``run_done``
     - nor2
     - ``spare_c27_nor2_1_0``
     - 1390.08, 1576.26
   * - ``toggle_flip_n``
     - xnor2
     - ``spare_c27_xnor2_1_0``
     - 1407.84, 1568.70
   * - ``toggle_next``
     - mux2
     - ``spare_c27_mux2_1_0``
     - 1405.44, 1564.92
   * - ``run_toggle``
     - sdfrbpq
     - ``spare_c27_sdfrbpq_1_0``
     - 1388.16, 1561.14
   * - ``run_seen``
     - sdfrbpq
     - ``spare_c27_sdfrbpq_1_1``
     - 1388.16, 1564.92
   * - ``run_differ``
     - xor2
     - ``spare_c27_xor2_1_0``
     - 1404.00, 1568.70
   * - ``run_end_n``
     - nand2
     - ``spare_c27_nand2_1_1``
     - 1383.36, 1568.70
   * - ``status``
     - sdfrbpq
     - ``spare_c26_sdfrbpq_1_0``
     - 1392.48, 1368.36
   * - ``enable``
     - sdfrbpq
     - ``spare_c26_sdfrbpq_1_1``
     - 1397.76, 1372.14
   * - ``enable_next``
     - mux2
     - ``spare_c27_mux2_1_1``
     - 1410.24, 1564.92
   * - ``irq_next_n``
     - a21oi
     - ``spare_c26_a21oi_1_0``
     - 1402.56, 1383.48
   * - ``read_term_n``
     - a22oi
     - ``spare_c26_a22oi_1_0``
     - 1405.44, 1383.48
   * - ``read_terms``
     - mux2
     - ``spare_c26_mux2_1_1``
     - 1415.04, 1372.14
   * - ``status_keep``
     - mux2
     - ``spare_c26_mux2_1_0``
     - 1409.76, 1368.36
   * - ``status_hold_n``
     - nand2
     - ``spare_c26_nand2_1_0``
     - 1423.68, 1372.14
   * - ``status_next``
     - nand2
     - ``spare_c26_nand2_1_1``
     - 1385.76, 1379.70
   * - ``irq_next``
     - inv
     - ``spare_c26_inv_2_1``
     - 1392.48, 1387.26
   * - ``read_enable_sel``
     - inv
     - ``spare_c26_inv_2_0``
     - 1420.80, 1368.36

The change touched these 54 nets, 19 of them new (``build/eco/run-end/eco_nets.txt``)::

  u_csr.running_mirror u_csr.write_addr\[2\] u_csr.drop_new _000297_ _035740_ spare_c27_low_2
  u_core_rst.stage2 eco_mirror_live_n _002637_ spare_c27_low_3 eco_run_done spare_c27_high_0
  eco_run_toggle eco_toggle_flip_n spare_c27_low_1 _004617_ eco_toggle_next spare_c27_low_0
  clkbuf_eco_balance_303_net net16242 net21149 clknet_3_0__leaf_ctl_clk_regs net14211 net21161
  eco_run_seen spare_c27_low_5 eco_run_differ eco_run_end_n spare_c26_low_0 clknet_3_4__leaf_ctl_clk_regs
  eco_status_next net10380 net21101 eco_status spare_c26_low_1 eco_enable_next
  eco_enable _036832_ u_csr.write_data\[3\] spare_c26_low_3 spare_c26_low_4 eco_irq_next_n
  spare_c26_low_5 _035750_ eco_read_enable_sel eco_read_term_n spare_c26_low_2 eco_read_terms
  spare_c26_high_0 _036828_ eco_status_keep eco_status_hold_n eco_irq_next _035746_

After the change they carry 5,686 um of wire (Metal2 1,404, Metal3 1,915, Metal4 1,987, Metal5 380 um, counted from the DEF's segments, vias aside), where the 35 of them that existed before carried 2,723 um. The longest are ``_004617_`` (``core_clr_n``, 524 um, 623 um before), ``u_csr.drop_new`` (343 um), ``_036828_`` (253 um) and the ``ctl_clk`` leaf ``clknet_3_4__leaf_ctl_clk_regs`` (237 um). The router also rerouted ``_004480_``, ``clknet_3_7__leaf__041787_``, ``clknet_3_5__leaf__041785_``. 1,381 spares are left: 108 flops, 881 other logic cells and the 392 ties.

Not checked here
----------------

- The trials were run on signoff-24's database. The release runs the same description on the base that its own clean run rebuilt, and ``release.rst`` has its figures.
- The order of the reset paths (row G2 of the design review) was measured on the released database only.

Registered run end in release 2.0
---------------------------------

After the fold into ``rtl/``, the run-end term was ordinary synthesized logic, ``run_done = running_mirror && !running && core_rst_n``, with ``core_rst_n`` the synchronized reset and ``running`` cleared asynchronously by the same reset through its buffer tree. Nothing held the order in which an assertion reaches the two, and the mode SDC does not time assertion, so a core reset could flip ``run_toggle`` and set ``RUN_END`` (design review G2). ``runs/reset_lead.tcl`` measures that order only on release 1.4's database (a5be3b1), where the term was the spare gate ``spare_c27_nor2_1_0``.

Commit ebc05ae registers the flush end instead. ``fdmd_smp_in`` gives ``flush_end`` as a port, and ``fdmd_csr`` registers it in ``run_done``, which ``core_rst_n_sync`` clears and nothing but a clock edge sets. The toggle flips at E+1 for a fall of ``RUNNING`` at E, as before, so the specification's edges and the check bench's run-end rule are unchanged. ``signoff run --only lock,design,bench,mutants,coverage`` passed on the new RTL (16 of 16 bench items, coverage and mutants passing). The check bench first failed to build on a version that took ``core_rst_n`` off ``fdmd_csr``, since its run-end checks read ``fdmd_csr.core_rst_n``, so the port stays and drives the new flop's clear.
