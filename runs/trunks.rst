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

The pin-access allowance of the rule check, 0.5 um around each pin of a trunk net, is written in the specification (Trunk routing) with its size and reason.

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

