Second ECO round on the routed database
=======================================

Run signoff-3 missed setup by 0.670 ns and hold by 0.022 ns, and left slew and capacitance misses, because the ECO judged every net that it made or changed on its global route (``closure.rst``). We added a second round that repairs the first round's detailed route on its extraction and routes only the nets that it changes (``flow/eco_routed.tcl``, after ``flow/extract.tcl``). Every trial below ran at 8 threads on the ECO database of signoff-3 (``5_eco.odb`` of the clean run at 038d0e3), which is what the first round gives again, since nothing before it changed. Each was timed by ``flow/finish.tcl`` and ``flow/final_sta.tcl`` on its own final database.

Trials
------

Round 1 again (eco.tcl on its own output). ``repair_design`` stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7938/X' and net 'net7938' at grid (1947600, 831600): found route to 2 pins, expected 3

The global router counts a net with detailed wires as routed (a plain ``global_route`` on the database reported ``Routed nets: 0``), and the estimate that it builds from the wires missed the antenna diodes that the route added. The second round therefore estimates new nets from their placement and keeps the extraction for every other net.

Detailed route on the routed database. A plain ``detailed_route`` on signoff-3's ECO database took about 3 minutes, found no violation, and left every wire in place (the NETS sections of the DEF before and after were identical). So a second round can keep the wires of every net that it does not change.

Kept wires, first try. The router stopped on 30 nets at SRAM and port pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1868.64, 206.33) end=(1865.28, 386.4), layer Metal2 on net net9080

The same database had routed cleanly without the extraction, so the extraction rewrites the wires that it reads. It now runs in a session of its own that writes no database (``flow/extract.tcl``). The comment in round 1, which removes every wire after its extraction, now gives this cause.

Kept wires, second try (kept-1). Setup -0.081 ns at the slow corner, hold +0.028 ns at the fast corner, one slew pin (``u_tile.u_tb1.u_macro/A_MEN``, 0.61 ns), and in the shift mode two capacitance pins on the ``scan_en`` tree (``fanout20990/X`` 0.39 pF). Three causes:

- The hold repair put an ``sg13g2_dlygate4sd3_1`` (0.709 ns at the slow corner) on ``u_csr.close_threshold[0]_reg/Q``, which starts both a 0.021 ns hold path and the 36-bit close compare, whose setup slack was 0.596 ns.
- ``repair_design`` upsized the driver of ``A_MEN`` (410 um from the pin), and the changed net lost its extraction for the estimate, by which the slew looked met.
- The functional mode holds ``scan_en`` at 0, so the repair never saw the enable tree. Signoff-3 had the same misses in its shift mode.

A trial that also removed the wires of the 17 trunk nets with wire below Metal4 and routed them again among the finished wires (6 threads) ended with 27 such trunk nets, some with longer Metal3 runs (177 um on ``clknet_1_1_1__041817_``). We dropped it.

Kept wires, third try (kept-2). An SRAM input over 0.50 ns gets a buffer halfway along its net before any other repair, while every net still has its extraction. Hold is repaired with ``sg13g2_dlygate4sd1_1`` and buffers only, then setup is checked again, and ``repair_design`` runs with ``scan_en`` free. Setup +0.094 ns, hold +0.027 ns, no capacitance miss in either mode, but ``u_tile.u_ta2.u_macro/A_DIN[61]`` rose from 0.458 to 0.730 ns: its net was not changed, but the detailed route rerouted it around the changed nets, and its wire grew from 50 to 82 fF.

Kept wires, fourth try (kept-3). The SRAM input threshold is now 0.40 ns, a third below the limit, which buffered 21 inputs. Setup and hold are met at both corners in both modes by the flow's own timing, with no slew or capacitance miss, and the clean sign-off run was started from this flow. Hold at the fast corner is thin, +0.003 ns on the flow's timing, which read hold 0.018 ns worse than sign-off on signoff-3.

.. list-table::
   :header-rows: 1

   * -
     - signoff-3 (flow's own timing)
     - kept-1
     - kept-2
     - kept-3
   * - Setup, slow, func (ns)
     - -0.834
     - -0.081
     - +0.094
     - +0.056
   * - Hold, fast, func (ns)
     - -0.040
     - +0.028
     - +0.027
     - +0.003
   * - Slew pins (func / shift)
     - 1 / 1
     - 1 / 1
     - 1 / 1
     - 0 / 0
   * - Capacitance pins (func / shift)
     - 6 / 8 (sign-off)
     - 0 / 2
     - 0 / 0
     - 0 / 0
   * - Trunk nets with wire below Metal4
     - 28
     - 28
     - 28
     - 30

The flow's own timing reads setup about 0.16 ns worse than sign-off did on signoff-3 (-0.834 against -0.670 ns). The fanout figures of the flow's report count antenna diodes, which sign-off does not. The second round removes no trunk wire, but its detailed route rips up routed nets next to its markers, trunk nets among them, and two trunk nets came back with wire below Metal4 (28 to 30 in kept-3).

Clean sign-off run signoff-4
----------------------------

``make signoff THREADS=8`` from a clean checkout of 429f2fb with an empty ``build/`` took about two hours and a half. The first ECO round reproduced signoff-3 exactly (8 setup, 43 hold and 17 electrical misses found, 227 hold buffers), and the final timing of the flow matched kept-3 (setup +0.056 ns, hold +0.003 ns). The sign-off command::

    FAIL  electrical   19 of 20 items passed, 94 s
            fail pending/*: nothing fails under the pending row fdmd:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 96 s
            fail pending/*: nothing fails under the pending row fdmd:slack: remove the row
    PASS  drc          3 of 3 items passed, 2390 s
    SIGNOFF FAIL fdmd (not signed off): 27 passed; failed: slack, electrical

With both rows removed, ``signoff run --only lock,slack,electrical`` on the same database passed: setup +0.216 ns slow (``tile_tready`` to ``_092766_/GATE``), hold +0.022 ns fast (``u_tile.write_data[61]_reg/Q`` to ``u_tile.u_ta2.u_macro/A_DIN[61]``), no slew, capacitance or fanout miss. The full run with the corrected pending list was not repeated. The project's checks: rules FAIL with 44 trunk violations, skew PASS 0.534 ns slow, power PASS 4.3%, scan PASS, four-state PASS.

Clean sign-off run signoff-5
----------------------------

``make signoff THREADS=8`` from a clean checkout of 374bc7f, where ``signoff/pending`` holds only the ``rules`` row. The database and every figure equal signoff-4's, and the layout picture is the same file byte for byte. The command's verdict::

    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.21558 hold_slack_ns=0.021622 ...

The project's checks then failed on the trunk rule alone, so ``make signoff`` exited with an error::

    check-rules: FAIL 44 violations (trunk 44, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.534 ns (flops alone 0.534 ns, ctl_clk 0.274 ns), fast 0.242 ns
    check-power: PASS idle 3.1014 mW is 4.3% of sustained load 72.7468 mW (limit 15%)
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output

``runs/signoff.csv`` is the record of this run. IR drop is 0.479% on VDD and 0.523% on VSS, 49,471 cells, coverage 100% of lines and 99.3% of branches, 27 of 30 mutants and 18 of 20 control mutants caught.
