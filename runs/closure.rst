Clean sign-off run of the trunk-first flow
==========================================

Run signoff-3 is ``make signoff THREADS=8`` from a clean checkout of commit 038d0e3 with an empty ``build/``. It took the flow from synthesis to GDS in about one hour (synthesis to the clock tree in about 13 minutes, the route stage about 15 and the ECO about 30), then the sign-off command, the project's checks and the hand-off views. Five earlier clean starts ended before sign-off. Those at e6c27c8, 0430062 and 6ab837e were stopped by hand when a trial showed a fault that the next commit fixed (a trunk pin cleared only in part, the Metal2 port nets in the trunk pass, a moved buffer's output beside a supply link's rail via stack). At d130e40 the route stage stopped because two held trunk cells had been moved onto each other (DPL-0033), and at 1270d08 the detailed router crashed in the ECO's trunk pass on the pin access of the route stage (signal 11 in ``updateDbAccessPoints``).

Flow
----

From the logs of the run::

    route: 1345 of 1347 trunk nets routed alone with 8 violations
    route: 4 trunk nets left to the full route: clknet_5_30_0__041862_ clknet_1_0_0_ctl_clk_regs clknet_3_1_0__041754_ net21453
    route: 0 routing violations
    route: 24 trunk nets with wire off Metal4 and Metal5
    eco: 8 setup and 43 hold endpoints and 17 slew or capacitance pins fail with extracted parasitics
    [INFO RSZ-0032] Inserted 227 hold buffers.
    route: antenna round 2, 0 nets break a rule
    route: 28 trunk nets with wire off Metal4 and Metal5

The ECO took nine buffers out of late clock branches (seven by the existing step, which now reads the slow corner's larger capacitance, and two by the repeater step).

Sign-off
--------

The command's timing failed on two items::

    fail setup/func/slow_1p08V_125C: -0.66955 ns (at least 0), tile_tready to _092766_/GATE; 9 of 15350 endpoints miss, by 3.01 ns in all
    fail hold/func/fast_1p32V_m40C: -0.022153 ns (at least 0), u_tile.write_data[57]_reg/Q to u_tile.u_ta2.u_macro/A_DIN[57]; 2 of 15346 endpoints miss, by 0.03443 ns in all

The setup miss is new. The ECO's hold repair, which now reads the fast corner with 12% less capacitance, found 345 endpoints under its 0.06 ns margin with ``scan_en`` free and inserted 227 delay cells. One of them, ``hold22948`` (``sg13g2_dlygate4sd3_1``), sits on ``tile_tready`` beside its input buffer at the east edge and drives 81 fF across to the gate logic, which costs 1.06 ns at the slow corner. The path ends at the enable of a clock gate whose clock arrives 1.2 ns before the mean register arrival that the port budget counts from, so it had little room. The hold repair judged the new net on its global route and did not see the setup it took. ``hold22948`` was not in the route stage's database.

The electrical check improved but did not close: at the slow corner one slew pin (``u_tile.u_tb1.u_macro/A_MEN`` at 0.610 ns against 0.595 ns, from 3 pins and 0.708 ns) and six capacitance pins (worst ``u_tile.captured[5][35]_reg/Q`` at 345 fF against 300 fF, from 12 pins and 392 fF), and the TBL output ``A_DOUT[62]`` at 83.0 fF typical and 73.5 fF fast against 64 fF. Its 15% margin on the global-route estimate was not enough for the long nets over the SRAMs, and ``A_DOUT[62]`` drives logic 320 um away, not a flop beside the pin.

Every other check of the command passed, DRC (2,410 s) and LVS among them, and the IR drop was 0.52% on the worst rail.

Project checks
--------------

::

    check-rules: FAIL 40 violations (trunk 40, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.532 ns (flops alone 0.532 ns, ctl_clk 0.274 ns), fast 0.242 ns
    check-power: PASS idle 3.1009 mW is 4.3% of sustained load 72.7464 mW (limit 15%)
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output

.. list-table::
   :header-rows: 1

   * -
     - signoff-2 and checks-2 (c066f90)
     - signoff-3 (038d0e3)
   * - Setup, slow, func (ns)
     - +0.083
     - -0.670
   * - Hold, fast, func (ns)
     - +0.008
     - -0.022
   * - Slew / capacitance pins, slow
     - 3 / 12
     - 1 / 6
   * - Skew, slow / fast (ns)
     - 0.600 / 0.253
     - 0.532 / 0.242
   * - Clock arrivals, slow (ns)
     - 4.002 to 4.602
     - 3.980 to 4.512
   * - Trunk rule violations
     - 1,959
     - 40
   * - Idle power ratio
     - 4.3%
     - 4.3%
   * - IR drop, worst rail
     - 0.45%
     - 0.52%

The mean insertion delay at the slow corner is 4.22 ns, as before. It is set by the delay chains at the root that balance the root gates' subtrees, and shortening it was not tried.

Next
----

- Hold repair that keeps setup: repair on the extracted parasitics in a second round and take out any delay cell that leaves setup negative, or place it beside its load.
- Trunks: clock port pins on Metal4, so that the two port nets join the trunk pass, and room for the root cluster's cells between the supply links. The antenna rounds after the full route must hold the trunk nets as well.
- Electrical: repair again on the extraction after the ECO's route, and a capture flop for the TBL outputs beside the pins as the specification plans.
