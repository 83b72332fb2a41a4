Clock nets that drive a clock stage and clock pins
==================================================

The manufacturability rule routes every clock trunk, the root, the gates and every buffer level above the leaf nets, on Metal4 and Metal5 only. In release 2.0 (047cc9c), ``clock_tree_nets`` (``flow/stage_procs.tcl``) and the clock walk of ``tests/signoff/check_rules.tcl`` made a net a leaf as soon as it had one register or SRAM clock load, unless it was a root net or a root gate's output. A net that drove clock pins and a further buffer or gate was therefore routed as a signal on Metal2 to Metal5 and never judged for its layers. In signoff-28b the leaf net of the clock pin slew miss, ``clknet_1_0__leaf__041726_``, was such a net: its ``sg13g2_buf_16`` drove three ``u_tile.ram_addr[2]`` registers and ``clkbuf_gap_4``, 810 um away across the tile stacks.

Such nets come from three places. The tree builder counts the inferred clock gates as macro sinks and clusters them with registers, the gap step of the tree stage moved only the loads that a stack blocks and left the others on the net, and an ECO trim that takes out a single-load buffer joins its load to the net above. On the tree database of a trial build of an earlier version of the registered run end, before the gap step (``4_0_tree.odb``), 21 nets drove both, most of them an ``sg13g2_buf_8`` with one or two registers and three to six clock gates.

Fix (a762497)
-------------

- ``clock_tree_nets`` and the rule check make a net a leaf only when it drives clock pins alone. Every other clock net is a trunk, so it is routed in the trunk pass and judged by the rule check. The rule check now counts the trunk nets that also drive clock pins.
- The tree stage gives the clock pins of every net that drives both a leaf buffer of their own (``split_mixed_nets``, an ``sg13g2_buf_4`` at their centre), once after the gap step and once before the trunks are listed. The second call found none in every run.
- The two ECO trims keep a single-load clock buffer whose removal would leave its input net driving both (``removal_mixes``).

The rule check's bad inputs gain ``bad_mixed.odb``: the input of a clock buffer is moved onto a routed leaf net, which then drives a buffer level and keeps its wire on the signal layers.

Bad input
---------

``bad_mixed.odb`` adds an ``sg13g2_buf_4`` beside the driver of a routed leaf net and feeds it from that net. Made from signoff-32's routed database (``5_route.odb``), it puts a buffer on ``clknet_3_0_0_core_clk_regs``. The rule check of 047cc9c passes it, and the changed one fails it::

    047cc9c:  clock network: 2309 nets, 744 trunk nets, 1565 leaf nets
              check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/checks/rules/bad_mixed.odb
    changed:  clock network: 2309 nets, 745 trunk nets (1 of them also drive clock pins), 1564 leaf nets
              clock trunks on Metal2             61.0 um
              clock trunks on Metal3            266.3 um
              check-rules: FAIL 14 violations (trunk 14, padding 0, reserved tracks 0) on routed build/checks/rules/bad_mixed.odb

The first version of the bad input moved an existing buffer's input instead, and the buffer that it picked was an ancestor of the leaf, which cut a subtree off the network. Both versions of the check then failed on the stub left on the buffer's old net, so that input showed nothing about the leaf rule, and it was replaced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Nets that drive a stage and clock pins
     - Trunk nets
     - Trunk wire on Metal4 / Metal5 (um)
     - Rule violations
   * - trial build, tree database before the gap step
     - 21
     - 
     - 
     - not routed
   * - signoff-32, after the tree stage
     - 0 (28 leaf buffers)
     - 744
     - 
     - 
   * - signoff-32, final database
     - 1
     - 769
     - 56,027.0 / 85,498.9
     - 0 (6,220 pin access shapes)

The one net in the final database of signoff-32 is ``clknet_1_0__leaf__041518_``. The first ECO round's late-branch step, which had no guard, took ``clkbuf_gap_6`` and ``clkbuf_gap_7`` out and joined their registers to it. As a trunk it was routed on Metal4 and Metal5 and passed the rule check, but its clock pin slew is the sign-off miss of signoff-32 (189.82 ps at the typical corner on ``u_tile.ram_addr[2][7]_reg/CLK``). Commit a8e3aeb gives that step the same guard as the trims, and in signoff-33's first ECO round both gap buffers stayed.

signoff-33, the clean run of a8e3aeb, kept ``clkbuf_gap_6`` and ``clkbuf_gap_7`` and added 163 buffers in front of early clock clusters instead of 34, since those branches stayed late. We read the register clock pins at the typical corner with our own script (the typical Liberty and the nominal extraction, without sign-off's settings) on the database and extraction after each run's first ECO round:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst pin
     - Slew (ps)
   * - signoff-32
     - ``u_tile.ram_addr[2][7]_reg/CLK``
     - 217.2 (175.9 on ``ram_addr[2][0]``)
   * - signoff-33
     - ``u_readout.tile_tuser[17]_reg/CLK``
     - 137.8

signoff-33 was stopped in its ECO stage, so these are not sign-off figures, and its skew and timing were not measured.

The clean run of fa8e375's flow, signoff-34, had no net that drives both, and its sign-off passed (``clock-pin-slew.rst``).
