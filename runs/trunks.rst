Clock trunks on Metal4 and Metal5
=================================

The rule check of checks-2 (final database of c066f90) found 1,959 trunk wire shapes on Metal2 and Metal3 away from their pins::

    clock network: 2908 nets, 1345 trunk nets, 1563 leaf nets
    clock trunks on Metal2           2483.1 um
    clock trunks on Metal3           9346.4 um
    clock trunk violations: 1959

Sorted by length, 81 shapes were longer than 20 um and held most of the Metal3 length (``clk_table``, the root gate output of the table, had 398 um on Metal3 along one row), and about 1,700 were jogs of 1 to 7 um on Metal2 and Metal3 at the pins of trunk buffers, mostly in the root cluster and at the channel buffers. All 1,345 trunk nets carry ``CLOCK`` and the global router's clock layer range, Metal4 to Metal5.

Diagnosis
---------

We routed the trunk nets of the route stage's global database alone, with every other net made special (run trunk-exp1). With no signal net in the way the router still put 9,224 um of trunk wire on Metal3 and 2,425 um on Metal2. Two causes showed in the guides and wires:

- Guides. After the repair at global route, the incremental router had moved part of the trunk onto Metal3 (``clk_table`` from x 1418 to 1822 um, for example). A fresh global route of the repaired database in a new session gave the same Metal3 guides, so the router does not hold its clock layer range where Metal4 and Metal5 are full near the root.
- Jogs. Between two neighbouring cells of the root cluster (``delaybuf_224_core_clk`` to ``delaybuf_225_core_clk``, 6 um apart) a whole trunk net fits on Metal2 and Metal3 inside the pin gcells, and the detailed router takes that over two via stacks.

With Metal4 and Metal5 as the only routing layers for the trunk-only pass (run trunk-exp2), the trunks had no wire at all on Metal2 or Metal3, only the via stacks at their pins. That pass ended with 77 Metal4 spacing and short markers, every one between a trunk pin's via stack and an upright Metal4 supply link (``clkbuf_2_2_0__041849_/A`` spans x 1691.70 to 1692.88 um, and the VSS link runs from 1691.86 to 1692.46 um). Such a pin cannot be reached by a plain via stack.

Fix
---

- Trunk cells whose pins have less than 1.0 um of free length at 1.0 um from a Metal4 supply link are moved along their row, by the fewest sites that clear every trunk pin, after the repair at global route and again in the ECO before its detailed route. The trunk cells are held in place through every later legalization and antenna repair.
- The trunk nets are routed first, alone and on Metal4 and Metal5 only, for at most 10 rounds, in a session of their own (``flow/route_trunks.tcl``). Every other net is then routed in the next session (``flow/route_detail.tcl``), since the detailed router keeps the nets that it read in its first call and rejects the guides of nets that return. Both the route stage and the ECO do this.
- The repair at global route now starts with ``repair_design``: after the trunk moves the recovery paths from the reset synchronizer failed by 0.393 ns at global route behind a chain of ``sg13g2_buf_1`` placement buffers with 1.2 ns slews.

The pin-access allowance of the rule check, 0.5 um around each pin of a trunk net (0.57 um from d638de9 on, see Fixed trunk wires), is written in the specification (Trunk routing) with its size and reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk wire on Metal2 / Metal3 (um)
     - Violations
     - Note
   * - checks-2
     - 2,483 / 9,346
     - 1,959
     - final database of c066f90
   * - trunk-exp1
     - 2,425 / 9,224
     - 1,739 (trunk only)
     - trunks alone, Metal2 to Metal5
   * - trunk-exp2
     - 0 / 0
     - 77 router markers at supply links
     - trunks alone, Metal4 and Metal5
   * - route-trunks
     - 0 trunk nets with wire off the trunk layers after the trunk pass; 18.9 / 51.4 after the full route
     - 17 trunk nets with wire off the trunk layers (the two port nets, four nets that the trunk pass left with a marker, and a few that the full route stepped aside on)
     - route stage of the flow on the clock-tree database of c066f90, 0 router markers

   * - signoff-3
     - 61 / 109 (against 67.8 mm on Metal4 and 103.9 mm on Metal5)
     - 40
     - final database of the clean run at 038d0e3 (``runs/closure.rst``); 6 of them on ``clknet_1_0_0_ctl_clk_regs``, 5 on the two port nets

What is left: the two nets from the Metal2 clock ports to the root cluster cannot join the trunk pass, about a hundred trunk cells in the packed root cluster and channels find no place within 40 sites clear of a supply link, and the ECO's antenna rounds after the full route route a few trunk nets again (24 trunk nets had wire off the trunk layers after the route stage, 28 after the ECO). Clock port pins on Metal4, room for the root cluster between the links and trunk nets held through the antenna rounds are the next steps.


Fixed trunk wires
-----------------

The trunk pass of signoff-4's first ECO round left 3 trunk nets with a marker, yet 19 trunk nets had wire below Metal4 after the full route of that round (``5_3_eco_trunks.rpt``). The other 14 had been routed cleanly on Metal4 and Metal5 by the trunk pass. The full route rips up any routed net next to one of its markers and routes it again on every signal layer, and a trunk net that it routes again may take Metal2 and Metal3 like any other net. The second round (``5_4``) did the same to ``clknet_3_6_0__041854_``, whose wire it had not removed.

The detailed router leaves a net alone when its wire is encoded as FIXED. OpenROAD has no command that changes the type of a wire, so ``flow/route_procs.tcl`` decodes each trunk wire and encodes it again step for step with the new type, then compares the raw encoding before and after with the type bits masked. That comparison was seen to fail on a bad input (the decoded steps with one patch left out). Extraction reads FIXED wires like any other (68,580 nets in the SPEF of the trial below).

Trials on signoff-4's database, 6 threads:

- trunk-fix1. The trunk wires of ``5_3_eco_trunks.odb`` encoded as FIXED, then the full route and three antenna rounds as in the flow. 5 trunk nets had wire below Metal4, against 19: the two port nets and the three that the trunk pass left with a marker. The rule check on it gave 21 violations, and one of them was new: ``trunk clknet_3_7_0__041756_ has no routed wire``.
- trunk-fix2. The same run with a count of unwired trunk nets after each step. None was missing after the full route, which starts with only the trunks routed, but ``clknet_3_7_0__041756_`` and ``clknet_3_7_0__041770_`` lost their wires in the detailed route of antenna round 0, which starts from routed wires. Neither net took a diode or had a cell moved. The router keeps the nets that it read in its first call, FIXED ones included, so it never routed them again in that session.
- trunk-fix3. The antenna rounds moved to a session of their own (``flow/route_antennas.tcl``), in which the trunk wires are plain routed wires again and any trunk net without a wire is routed first. On trunk-fix2's database the two nets were routed again, one of them below Metal4, and no trunk net was left without a wire. The trunk wires are encoded as FIXED again at the end of that session, for the full route of the second ECO round.

Four trunk shapes of trunk-fix1 were minimum-area patches on Metal3 that reached 0.51 um past their pins, against the allowance of 0.5 um. The allowance took the patch as centred on its via, but the router lays it to one side, 0.57 um from the via's centre, and the via may sit at the edge of its pin (``clkbuf_0__041771_/A`` spans x 973.14 to 974.32 um, its via is at 973.20 um and its patch starts at 972.63 um). The allowance is now 0.57 um, derived in the specification (Trunk routing) from that patch. No other shape is excused by the change.

Two causes of the remaining trunk nets below Metal4 were fixed in the same commit:

- The clock ports are now on Metal4, so the two nets from the ports to the root cluster join the trunk pass.
- A trunk cell was moved only to a place where each of its pins was clear of the supply links along its whole length. The output of ``sg13g2_buf_16`` spans 7.4 um and is rarely clear along all of it, so 110 trunk cells found no place within 40 sites, among them the three ``sg13g2_buf_16`` whose input pins the trunk pass left with a marker against a VSS link. A pin now needs a clear stretch of 1.0 um, or its whole length where it is shorter. On signoff-4's clock-tree database this leaves 23 cells without a place (110 before) and moves 247 cells (869 before).

Clean run signoff-6
-------------------

``make signoff THREADS=8`` from a clean checkout of d638de9. The trunk pass of the route stage and of the first ECO round left 3 trunk nets with a marker each, and no other trunk net came out of the full routes or the antenna rounds with wire below Metal4. No trunk net lost its wire. The rule check on the final database::

    clock trunks on Metal2              3.4 um
    clock trunks on Metal3             51.7 um
    check-rules: FAIL 10 violations (trunk 10, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb

All 10 shapes are on ``clknet_1_0_0_ctl_clk_regs``, ``clknet_1_1_0__041822_`` and ``clknet_2_0_0__041822_``, the three nets of the trunk pass's markers. The port nets are clean.

The changed placement cost the closure that signoff-5 had. The sign-off command failed on ``slack`` (hold -0.008 ns at the fast corner, ``u_chan.address_0[7]_reg/Q`` to ``u_chan.u_chn.u_macro/B_ADDR[7]``) and ``electrical`` (``u_tile.u_tb2.u_macro/A_DOUT[9]`` 81.3 fF against 64 fF at the slow corner, with its capture flop 175 um from the pin, and ``place9083/X``, a ``sg13g2_buf_1`` driving 822 um, 303.5 fF against 300 fF). The flow's own final timing had reported the hold miss (-0.029 ns) and both capacitance pins, so the second ECO round ended with them known and unrepaired. Setup was +0.281 ns slow, IR drop 0.454% on the worst rail, and skew 0.553 ns slow, 0.260 ns fast.

The same three trunk nets had their markers at the input of an ``sg13g2_buf_16`` that abuts another trunk buffer and that had no clear place within 40 sites of its own row. The search now also looks up to three rows above and below, where the cell keeps its pins' x spans and takes the row's orientation. On signoff-4's clock-tree database this finds a place for all 23 cells that had none, 22 of them one row up or down, and moves 270 cells in all. ``check_placement`` is clean after the legalization.

Clean run signoff-7
-------------------

``make signoff THREADS=8`` from a clean checkout of b7d2706. The trunk pass left no marker in the route stage or in the first ECO round, no trunk net lost its wire, and no full route or antenna round put trunk wire below Metal4. The rule check on the final database::

    clock trunks on Metal4          68432.1 um
    clock trunks on Metal5         103560.2 um
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb

The sign-off command ended in SIGNOFF FAIL on ``slack`` and ``electrical``::

    slack hold/func/fast_1p32V_m40C fail -0.031992 ns (at least 0), u_tile.write_data[23]_reg/Q to u_tile.u_tb0.u_macro/A_DIN[23]; 2 of 15346 endpoints miss, by 0.04479 ns in all
    electrical capacitance/func/slow_1p08V_125C fail 2 pins over; worst u_tile.u_tb2.u_macro/A_DOUT[9] 86.5 fF (at most 64), place9083/X 301.1 fF (at most 300)

Setup was +0.274 ns slow, the skew 0.555 ns slow and 0.259 ns fast, IR drop 0.512% on the worst rail, and every other check of the command passed. The flow's own final timing had shown the hold miss (-0.059 ns fast with ``scan_en`` free) and both capacitance pins. The second ECO round ended its hold repair with ``RSZ-0064 Unable to repair all hold checks within margin`` at ``A_DIN[23]``. A trial of that round on this run's first-round database with no setup margin for the hold repair (4 threads) ended the same way (-0.020 ns), so the margin is not the cause. ``A_DOUT[9]`` and ``place9083`` were over in signoff-6 too, with the same placement upstream of the trunk moves, and neither was over in signoff-5.

A stray file named after a database row handle (``_a054091c28560000_p_odb__dbRow``) was left in the checkout's root during the first ECO round. It holds a global-route congestion report. Its net names are mangled the same way (``clknet_4_15__70ab0b169a550000_p_odb__dbRow``), while the final database has no such net, so the report's file and net names look read from freed memory after the row search of ``clear_trunk_pins`` made many row handles. This was not confirmed. The file is not part of the build. The global router writes a congestion report only where it finds congestion, and no other report of the first ECO round was written, so which of that round's two reports went astray is not known.

The global router's source keeps the report's file name as a bare pointer to the string that the command was given, so a later incremental route in the same session can write through it after the string is freed. Commit 58035e0 holds both report names of the first ECO round in Tcl variables for the whole session. In signoff-13 no file appeared in the checkout's root and the round wrote ``5_3_eco_congestion.rpt`` (12 lines, three congested edges), while signoff-12, run beside it without the change, again left a file under a garbage name. One run is all the evidence for the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Trunk violations
     - Setup slow (ns)
     - Hold fast (ns)
     - Capacitance pins
     - Skew slow (ns)
     - Command verdict
   * - signoff-5
     - 374bc7f
     - 44
     - +0.216
     - +0.022
     - 0
     - 0.534
     - SIGNOFF PASS
   * - signoff-6
     - d638de9
     - 10
     - +0.281
     - -0.008
     - 2
     - 0.553
     - SIGNOFF FAIL (slack, electrical)
   * - signoff-7
     - b7d2706
     - 0
     - +0.274
     - -0.032
     - 2
     - 0.555
     - SIGNOFF FAIL (slack, electrical)
