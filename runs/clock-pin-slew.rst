Clock pin slew at the typical corner
====================================

Sign-off holds every register clock pin to 150 ps of slew at the typical corner. Until fa8e375 no stage of the flow loaded that corner. The last ECO round resized a clock driver whose pins read over 195 ps at the slow corner, a stand-in that rested on a ratio between the corners, and stopped at the strongest buffer whatever the pins then read. Release 2.0's first layout (signoff-28b) signed off at 157.59 ps on one pin, and signoff-32 at 189.82 ps on ``u_tile.ram_addr[2][7]_reg/CLK``. In signoff-32 the round saw the pin and went on::

    eco: clock driver clkbuf_1_0__f__041518_ resized from sg13g2_buf_8 to sg13g2_buf_16, clock pin slew 0.305 ns before and 0.229 ns after at the slow corner
    eco: clock driver clkbuf_1_0__f__041518_ is still over 0.195 ns with its strongest cell

That net, ``clknet_1_0__leaf__041518_``, also drove a leaf buffer, since the first round's late-branch step had taken the two gap buffers above its registers out (``runs/mixed-clock-nets.rst``). a8e3aeb guards that step. The change below mends the judgement itself, and it makes every ECO round see a net that drives both a clock stage and clock pins.

Fix (fa8e375)
-------------

- The last round (``flow/eco_electrical.tcl``) loads the typical corner beside the slow and fast ones, with the nominal extraction, and reads each register clock pin there (``report_slews -scenes typ``). A driver with a pin over 140 ps gets the next stronger cell until its pins are within that. The 10 ps below sign-off's limit leave room for the route of the resized cell's nets.
- Where the strongest cell is not enough, the clock pins of its net get an ``sg13g2_buf_16`` of their own at their centre. Its nets have no extraction in that round, so the final extraction is the first to judge it.
- The pins are judged again after the late-branch trim, since a buffer taken out there leaves its loads on the net above it.
- The first and last rounds split any clock net that drives both a stage and clock pins (``split_mixed_nets``, as in the tree stage). The first round does it before its trunk pass. The second and third rounds have no trunk pass, so they stop on a new trunk net or on a trunk net with clock pins.

Trial slew-1
------------

The last round of fa8e375 ran on signoff-32's database before that round (``5_5_eco.odb`` and its extraction) at 4 threads, followed by the round's detailed route, antenna rounds and finish, our own extraction, and our own read of the register clock pins at the typical corner (the typical Liberty and the nominal extraction, without sign-off's settings)::

    eco: clock driver clkbuf_1_0__f__041518_ resized from sg13g2_buf_8 to sg13g2_buf_16, clock pin slew 217.2 ps before and 179.4 ps after at the typical corner
    eco: 2 clock pins of clknet_1_0__leaf__041518_ get clkbuf_eco_slew_0 at (1383.8 480.1), since its strongest cell leaves 179.4 ps
    route: 2 trunk nets below Metal4: clknet_0__041518_ clknet_1_0__leaf__041518_
    route: 0 routing violations after the trunk nets below the trunk layers were routed again
    route: 0 trunk nets with wire off Metal4 and Metal5, see .../reports/5_6_eco_strays_trunks.rpt

The net above the new buffer is a trunk from then on, and the finish step routed it and the resized driver's input net again on the trunk layers. The same database with the slew limit set out of reach left the mixed net to the final sweep, which split it (``eco: 1 clock nets drove both a stage and clock pins``).

.. list-table::
   :header-rows: 1

   * - Pin, typical corner
     - signoff-32 (sign-off)
     - slew-1 (own read)
   * - ``u_tile.ram_addr[2][7]_reg/CLK``
     - 189.82 ps
     - 53.8 ps
   * - ``u_tile.ram_addr[2][0]_reg/CLK``
     - within 150 ps (150.3 ps by our own read)
     - 61.5 ps
   * - worst register clock pin
     - 189.82 ps
     - 134.5 ps (``u_readout.tile_tuser[17]_reg/CLK``)

The rule check on slew-1's routed database passed with 0 violations: 769 trunk nets, none of them with clock pins, 56,078.3 um on Metal4 and 85,176.1 um on Metal5. slew-1 was not signed off, and its timing and skew were not measured. It shows the repair on the one database that had the miss.

Bad input for the routed rounds
-------------------------------

The second round of fa8e375 on signoff-32's database after its first round (``5_3_eco.odb``), which still holds the mixed net, stops after its repair::

    Error: eco_routed.tcl, 236 eco: clock trunk clknet_1_0__leaf__041518_ also drives clock pins

Clean run
---------

signoff-34 is ``make signoff THREADS=8`` of c58161f (the flow of fa8e375 with an empty ``tb/pending``) from a fresh clone with an empty ``build/``. Up to the route it repeats signoff-32 and signoff-33 exactly (global route +0.007 ns, spread 0.610 ns). Its ECO rounds found nothing to mend::

    eco: 0 clock nets drove both a stage and clock pins                                  (first round)
    eco: 0 clock drivers resized and 0 clock nets buffered for their clock pin slew      (last round, before the trim)
    eco: core_clk spread 0.533 ns at the slow corner, 2.692 to 3.225 ns
    eco: 0 clock buffers taken out and 0 resized in late branches
    eco: 0 clock drivers resized and 0 clock nets buffered for their clock pin slew      (last round, after the trim)
    eco: 0 clock nets drove both a stage and clock pins                                  (last round)

Sign-off passed the clock pin slew in both modes, and the run gave SIGNOFF PASS (``release.rst``)::

    slew/func/typ_1p20V_25C: 136.75 ps (at most 150), u_readout.tile_tuser[17]_reg/CLK; 0 of 7282 pins over
    slew/shift/typ_1p20V_25C: 136.75 ps (at most 150), u_readout.tile_tuser[17]_reg/CLK; 0 of 7282 pins over

The rule check passed with 0 violations on 898 trunk nets, none of them with clock pins (58,892.4 um on Metal4, 87,859.3 um on Metal5).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-32
     - signoff-34
   * - worst register clock pin slew, typical (sign-off)
     - 189.82 ps
     - 136.75 ps
   * - trunk nets (with clock pins)
     - 769 (1)
     - 898 (0)
   * - buffers in front of early clock clusters
     - 34
     - 163
   * - core skew, slow / fast (own check)
     - 0.531 / 0.229 ns
     - 0.536 / 0.182 ns
   * - setup / hold, ``func``, worst corner
     - +0.230 / +0.046 ns
     - +0.271 / +0.058 ns
   * - ``clock_power_mw``
     - 10.63
     - 11.08

The last round's buffer for clock pins was not needed in signoff-34, so within a clean run it has been exercised only in slew-1.
