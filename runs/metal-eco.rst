Metal-only ECO stage and trial drop-saturate
============================================

The metal-only ECO stage (``make metal-eco ECO=eco/NAME``, integration notes, Metal-only changes) makes a small functional change on the routed database in the spare cells and the metal and via layers alone. We developed it on a scratch database and ran the trial change once on the routed database of signoff-23, the clean ``make signoff`` of c81ca75 (56 spare clusters). The trial is not released.

Trial change
------------

The narrow counters of the RTL either stop already (``frame``, ``drain``, ``flush_frames``), must wrap by function (``branch``, ``mult_color``, ``cycle_count``), or are cleared before they could wrap (``gap``, whose saturating form is only seen in a register and needs three cuts on the D logic of its flops). None of them has a clock gate of its own. We took the status counter ``DROP_COUNT`` instead. It has its own inferred clock gate (``_092867_``, enable ``u_csr.drop_new``), and its incrementer already forms ``_022003_``, the NAND of bit 30 and the carry into it, so the count is all ones exactly when bit 31 is high and ``_022003_`` is low. Making it hold at all ones is one cut and three spare gates:

::

  gate top_n inv A=u_csr.drop_count[31] Y=eco_drop_top_n
  gate hold_n o21ai A1=eco_drop_top_n A2=_022003_ B1=u_csr.drop_new Y=eco_drop_hold_n
  gate enable inv A=eco_drop_hold_n Y=eco_drop_enable
  cut _092867_/GATE
  connect _092867_/GATE eco_drop_enable

``eco/drop-saturate/rtl.patch`` is the RTL that this implements (``if (drop_new && drop_count != 32'hFFFF_FFFF)``). The interface description still says that the counter wraps, since the trial is not released.

Development database
--------------------

A scratch script (not in the repository) took the routed database of release 1.2 (signoff-20), removed its fill, added seven clusters of the then spare mix with the naming and tie scheme of ``flow/spares.tcl`` at fixed points (three of them 100 to 200 um from the counter's clock gate), legalized them alone with every other cell locked, routed their tie nets incrementally (0 violations, 7 minutes at 4 threads) and filled again. Its GDS was streamed by ``flow/gds.py``. On it the trial took the three gates from cluster c00, and the whole target ran in 10.5 minutes at 4 threads:

::

  eco: hold_n  o21ai  spare_c00_o21ai_1_0  sg13g2_o21ai_1  1428.96  1496.88  257.3
  eco: 8 nets changed (3 new), 5 of them lose their wire: u_csr.drop_new spare_c00_low_2 eco_drop_top_n _022003_ ...
  eco: 0 routing violations
  eco: 0 other nets were rerouted by the router around the change
  PASS base-layers: 9 layers equal in .../scratch/6_final.gds and build/eco/drop-saturate/6_final.gds (5.4 s)
  check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/eco/drop-saturate/6_final.odb

A comparison of the NETS sections of the input and output DEF found exactly the eight changed nets different, which agrees with the stage's own wire checksums.

Probes
------

These checks of the stage were seen to fail once on a bad input, on the scratch database:

- A cut with no new connection stopped with ``eco: _092867_/GATE was cut and left open``, and a connection to a pin that was not cut with ``the pin is on u_csr.drop_new and is not cut``.
- A NAND2 with its input B tied high (``B=tie1``) moved B to the cluster's high tie net and stopped with ``tie net spare_c00_high_0 has 8 loads, over the 7 that a tie drives``. The scratch clusters were built with the earlier limit of 8.
- A cut and a connection on the input of a spare that no gate took (``spare_c05_nand2_1_0/A`` to ``u_csr.drop_new``) routed, and then stopped with ``eco: spares changed: spare_c05_nand2_1_0, against the taken``.
- A scratch session that moved one filler by a site, turned one cell and added a diode gave three differences from ``manifest_differences``, the procedure that the stage applies to its result.
- A buffer spare driving the clock gate's enable from a flop 1,300 um away (``u_tile.captured[0][36]``) broke an antenna rule on that flop's net. The stage stopped after its jumper round with ``1 nets still break an antenna rule``.

The last probe shows a limitation of this OpenROAD version. ``repair_antennas -jumper_only`` judges a block that has any detailed wire by its detailed wires, and makes its jumps in the global route. After the detailed route it reported ``[INFO GRT-0012] Found 1 antenna violations.`` and left the route unchanged, so the next detailed route found the same net. Called right after the incremental global route, where the changed nets have only their global route, it reported ``Found 0 antenna violations.`` The detailed router has no antenna option here. A change whose nets break a rule therefore fails the stage, and a diode, which would be a new cell, is never inserted.

A dry run on the routed database of signoff-22 (``5_route.odb``, spares in place, before the flow's antenna rounds) first failed on 15 nets that the change had not touched. ``check_antennas`` on the input listed the same 15. A net that keeps its wires and pins keeps its antenna ratios, so the stage now judges only the changed and rerouted nets and lists the others. On that database the trial took cluster c27, routed with 0 violations, and the router rerouted one other net (``_039591_``).

Trial run
---------

``make metal-eco ECO=eco/drop-saturate ECO_ODB=... ECO_GDS=... THREADS=4`` at 4aa84c1 read copies of signoff-23's ``6_final.odb`` and ``6_final.gds`` and took 10.0 minutes: 14 s to bind, edit and route globally, 7 minutes in the detailed route (2 minutes of it pin access), then 20 s for the final views, a minute for each mode's timing, and 40 s for the GDS, the rule check and the base-layer comparison.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Location (um)
     - Cost (um)
   * - ``hold_n`` (o21ai)
     - ``spare_c27_o21ai_1_0``
     - 1404.48, 1572.48
     - 257.3
   * - ``top_n`` (inv)
     - ``spare_c27_inv_2_0``
     - 1415.52, 1568.70
     - 130.9
   * - ``enable`` (inv)
     - ``spare_c27_inv_2_1``
     - 1388.16, 1576.26
     - 181.0

::

  eco: 8 nets changed (3 new), 5 of them lose their wire: u_csr.drop_new spare_c27_low_4 eco_drop_top_n _022003_ eco_drop_hold_n spare_c27_high_0 u_csr.drop_count\[31\] eco_drop_enable
  eco: 0 routing violations
  eco: antenna round 0, 0 changed or rerouted nets break a rule:
  eco: 237473 cells, each with the master, location and orientation of the input
  eco: 3 other nets were rerouted by the router around the change
  finish: 1400 spares unchanged since placement, 19813 um2, utilization 55.1%, 54.6% without them
  check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/eco/drop-saturate/6_final.odb
  PASS base-layers: 9 layers equal in .../input-signoff-23/6_final.gds and build/eco/drop-saturate/6_final.gds (4.4 s)

The detailed route held 5 to 8 markers in its first iterations and ended with none. Besides the eight changed nets it rerouted ``_004242_``, ``_039591_`` and the cluster's other tie net ``spare_c27_low_0``. The eight changed nets carry 718 um of wire, the longest the clock gate's new enable (162 um) and the two existing nets that the change taps (``_022003_`` 167 um, ``u_csr.drop_count[31]`` 155 um). The final stage's spare check compares the result with the table that the ECO stage wrote after its edit, so its message counts the spares as unchanged since that edit.

The new path runs from the counter's flops through the three spares to the clock gate's enable on ``ctl_clk``. Its worst setup slack is +10.207 ns at the slow corner, and its hold slack +0.305 ns at the fast corner. The rest of the block kept its timing. The shift mode's worst path (``core_rst_n`` to ``u_csr.tbl_wdata[32]_reg``) lost 6 ps, because the load of ``_050865_/Y``, which runs beside the new wires, rose from 89 to 90 fF on the new extraction.

.. list-table::
   :header-rows: 1

   * -
     - signoff-23 (input)
     - drop-saturate
   * - Setup, func, slow / fast (ns)
     - +0.385 / +2.587
     - +0.385 / +2.587
   * - Hold, func, slow / fast (ns)
     - +0.146 / +0.035
     - +0.146 / +0.035
   * - Setup, shift, slow / fast (ns)
     - +2.255 / +6.376
     - +2.249 / +6.374
   * - Hold, shift, slow / fast (ns)
     - +0.146 / +0.035
     - +0.146 / +0.035
   * - Routing violations
     - 0
     - 0
   * - Nets breaking an antenna rule
     - 0
     - 0
   * - Rule check
     - not run here
     - PASS, 0 violations
   * - Cells
     - 237,473
     - 237,473, same masters, places and orientations
   * - Free logic spares
     - 1,008
     - 1,005
   * - Base layers against the input
     -
     - 9 layers equal
   * - ``equiv`` against the patched RTL's netlist
     - FAIL, 32 of 7,280 registers (``u_csr.drop_count``)
     - PASS, 7,280 of 7,280 registers

Equivalence
-----------

On the branch ``trial-eco``, which is not merged, ``eco/drop-saturate/rtl.patch`` is applied to ``rtl/``, ``make synth SYNTH_OUT=build/eco/drop-saturate/synth`` synthesized it (48 s, the same netlist as ``make metal-eco-synth`` gave; release 1.4 replaced that target by ``make eco-synth``), and the sign-off configuration's files point at that netlist and at the trial's database and GDS. It also holds a ``[frozen]`` table against signoff-23's database. ``signoff run signoff/fdmd.toml --only equiv,frozen --out build/signoff-trial`` gave::

  PASS  equiv        6 of 6 items passed, 44 s
  PASS  frozen       7 of 7 items passed, 78 s

equiv proved 140 of 140 outputs, 7,280 of 7,280 registers' next states and their clocks and resets, and 2,782 macro inputs equal to the patched RTL's netlist, with ``scan_en`` and ``test_mode`` held at 0. frozen found no change in ports, clock tree, placement, base layers, pins, pin order and outline, with 0 cells added, removed, resized or moved and 11 nets rerouted, which are the stage's 8 changed nets and its 3 rerouted ones. The same equivalence check with the unchanged signoff-23 database failed on exactly the counter::

  FAIL  equiv        5 of 6 items passed, 43 s
          fail registers: 32 of 7280 registers' next states differ from the synthesised netlist: u_csr.drop_count[0]_reg, ...

The same pair of runs on the scratch database gave the same verdicts.

Not checked
-----------

- Antenna repair by layer jumps did not act in any run, for the cause above. No net of the trial broke a rule, so the trial did not need it.
- The sign-off command's other checks were not run on the trial's database, DRC, LVS, antenna, slack and electrical among them. Timing is the flow's own, from the final stage's scripts on the new extraction. The strict antenna deck was not run.
- The interface description and the testbench were not changed for the trial. The counter reaches all ones only after 2^32 dropped lines, so no simulation covers it, and only the equivalence check shows the new behaviour.
- The stage's checks for routing violations, trunk nets off Metal4 and Metal5 and nets left without wire never failed, since no input gave them cause, and no bad input was made for them.
- A spare flop was never taken. The plan asks a change that takes one to put it on a scan chain, and the stage does not do that.
- The rule check on signoff-23's own database was left to that run's project checks.

Once the stage handed its routed database to the final stage as ``5_eco.odb`` in its own folder (01ba0ff), so that ``flow/finish.tcl`` is unchanged from the release build, ``make metal-eco ECO=eco/drop-saturate`` ran again on signoff-23's database at 4 threads. It took the same three spares of cluster c27, gave the same timing (func +0.385 ns slow and +0.035 ns hold fast, shift +2.249 ns slow), and the base-layer comparison passed with 9 layers equal.
