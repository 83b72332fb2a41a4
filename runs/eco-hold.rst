Hold and capacitance on the extraction in the routed ECO rounds
===============================================================

Runs signoff-6 and signoff-7 ended with hold misses at SRAM inputs and two capacitance pins that the second ECO round had judged met (``trunks.rst``). We rebuilt signoff-7 at a4b2b0a, which is the same database, and timed the second round's steps one at a time on its first-round database (``5_3_eco.odb`` with ``5_4_eco_before.spef``) and on the database that the second round gives.

Causes
------

Hold. ``repair_timing -hold`` times the block on its own placement estimate once it starts, whatever parasitics were read before it. In a session on the second round's database with its extraction read, two SRAM inputs read as follows before and after a hold repair that inserted and resized nothing::

    [INFO RSZ-0046] Found 8 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   0.037 |   0.000 | u_fft.u_fft1.u_macro/B_ADDR[4]

.. list-table::
   :header-rows: 1

   * - Fast corner, hold slack (ns)
     - on the extraction
     - after ``repair_timing -hold``
   * - ``u_chan.u_chn.u_macro/B_ADDR[7]``
     - -0.034
     - +0.097
   * - ``u_tile.u_tb0.u_macro/A_DIN[23]``
     - -0.007
     - +0.111
   * - Setup, slow corner, func
     - -0.011
     - -0.201

``repair_design``, ``repair_timing -setup`` and ``insert_buffer`` left the extracted figures as they were in the same test. The hold repair of the second round had therefore judged every hold path on estimated wires, and the misses that it left were not the ones that sign-off found. ``A_DIN[23]`` read +0.053 ns on the first-round extraction and -0.059 ns on the flow's final timing of signoff-7. In between, the second round's repairs had cut the load on its driver ``u_tile.write_data[23]_reg/Q`` from 208 to 121 fF, which made the path 0.108 ns faster, and the hold repair that followed saw the result on estimated wires only.

Capacitance. ``repair_design`` sizes a net by its placement estimate as well. ``A_DOUT[9]`` of T_B2 drives a capture flop 175 um from the pin, and its routed wire read 86.5 fF against 64 fF. ``place9083`` drives 822 um of wire (301.1 fF against 300 fF).

Fix
---

In ``flow/eco_routed.tcl``, which now runs as the second and the third ECO round:

- Every output within 15% of its capacitance limit on the extracted wires gets an ``sg13g2_buf_4`` before any other repair, at the pin for an SRAM output and halfway to the middle of its loads for any other driver. From commit 1395510 an SRAM output is buffered from 60% of its limit (see trial C below). The pins come from ``report_check_types -max_capacitance`` over the worst pins (200 at 5c9bfcf, 1,000 from 1395510), and a line that the parser does not read is an error.
- Hold is no longer repaired by ``repair_timing`` in these rounds. After the setup repair, each endpoint with hold slack under 0.03 ns, or under 0.08 ns at an SRAM input, gets an ``sg13g2_dlygate4sd1_1`` in front of its own pin, up to three deep, on the extraction. Setup at each such pin is printed (6.4 ns or more in the trials). The SRAM margin is larger because the SRAM's hold time grows as its data edge sharpens: at ``A_DIN[23]`` of T_B0 it went from 0.355 to 0.390 ns at the fast corner once a delay cell drove the pin, and the new net into the pin is judged on its estimate.
- A third round repeats the second on the second round's route (``Makefile``, ``5_5_eco``). It adds about a quarter of an hour at 8 threads.

Trials
------

Each trial ran on the first-round database of the rebuild at a4b2b0a, with ``eco_routed.tcl`` at 4 or 6 threads and the routes at 6 or 8 threads, and was timed by the flow's own ``flow/final_sta.tcl`` (both corners loaded), not by the sign-off command.

- A: capacitance buffers, then the second round's ``repair_timing -hold`` with delay cells at the pins that it left (margin 0.03 ns). The cell at ``A_DIN[23]`` was judged at +0.055 ns and came out at -0.007 ns, and CHN's ``B_ADDR[7]``, which the estimate showed as met, failed at -0.034 ns.
- B: A with a third round. Setup and electrical closed, ``B_ADDR[7]`` stayed at -0.034 ns, because the third round's hold repair again saw it on the estimate.
- C: commit 5c9bfcf, hold on the extraction as above, second and third rounds.

.. list-table::
   :header-rows: 1

   * -
     - signoff-7 rebuilt (a4b2b0a)
     - A
     - B
     - C
   * - Setup, slow, func (ns)
     - -0.009
     - -0.011
     - +0.035
     - +0.014
   * - Hold, fast, func, ``scan_en`` free (ns)
     - -0.059
     - -0.034
     - -0.034
     - +0.038
   * - Hold, fast, shift (ns)
     - +0.003
     - +0.027
     - +0.009
     - +0.038
   * - Capacitance pins (func / shift)
     - 2 / 2
     - 1 / 2
     - 0 / 0
     - 0 / 0
   * - Skew, slow (ns)
     - 0.556
     - 0.562
     - 0.563
     - 0.553

In C the second round put 37 delay cells in (35 at SRAM inputs) and two capacitance buffers at T_B2 and TBL outputs, and its route left no hold miss, setup -0.009 ns and one capacitance pin (TBL ``A_DOUT[62]``, 0.07 pF), which the third round mended with 7 more delay cells and two buffers. The route can still move an SRAM input's hold slack by about 0.07 ns: CHN's ``B_ADDR[6]`` read over 0.08 ns in the second round and 0.011 ns after its route, next to the two delay cells that ``B_ADDR[7]`` got. The third round's route changed 27 nets, against 106 for the second.

The sign-off command, run with ``--only lock,slack,electrical,clocks`` on C's final database, gave setup +0.172 ns and hold +0.068 ns, both met, and the clocks passed. Electrical failed on one pin in both modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_carrier.u_tbl.u_macro/A_DOUT[52] 64.25 fF (at most 64)

The flow read 64.4 fF there. ``A_DOUT[48]`` to ``A_DOUT[57]`` of TBL each drive two flops (``tbl_rdata`` and ``entry_phase``), their setup slack is 1.7 ns or more, and the third round's route had taken ``A_DOUT[52]`` from under 54 fF, where the 15% margin did not reach it, to over the limit. Commit 1395510 therefore buffers an SRAM output from 60% of its limit. No trial of that change was finished before its clean run was started, so the clean run is its first test.

The flow's own final timing read hold 0.027 ns worse than sign-off on signoff-7 (-0.059 against -0.032 ns). The fanout misses of the flow's report (``clkbuf_4_6_0_clk_tile_regs/X`` and ``u_tile.write_data[56]_reg/Q``) are in every column and count antenna diodes, which sign-off does not.

The stray congestion report
---------------------------

The rebuild left the same kind of stray file in the checkout's root (``_50f36377a3550000_p_odb__dbRow``, written during the first ECO round's global route). Its first lines name the same three nets and the same bin at (518.4, 907.2) um as the second round's own ``5_4_eco_congestion.rpt``, an overflow of 3 on vertical capacity. So it is the first round's congestion report written under a freed name, and that congestion was still there in the second round. The file is not part of the build, and its cause in the tool was not traced further.

Clean run signoff-8 (5c9bfcf)
-----------------------------

``make signoff THREADS=8`` from a clean checkout of 5c9bfcf. Its ECO rounds gave the same cells as trial C (37 delay cells in the second round, 7 in the third) and the flow's own timing before the third round matched C's. It was started with the pending rows of signoff-7 still in place, and it was stopped in the sign-off phase, once the following was known, to leave the machine to signoff-9::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 68651 loaded nets have no or partial parasitics (unrouted or open?): net9091
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_carrier.u_tbl.u_macro/A_DOUT[52] 64.25 fF (at most 64)
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row fdmd:slack: remove the row
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 68749 signal nets open: net9091 (ANTENNA_98/A on Metal1 at 926.425 818.385 um does not reach place9091/X)
    FAIL  lvs          12 of 13 items passed
            fail opens: 1 opens: net9091 is in 2 pieces, the smallest with ANTENNA_98/A (926.64, 818.37)

Slack was met, as in trial C. The open is new. ``ANTENNA_98`` was placed by the second round's antenna repair and was the only cell that moved between the third round's full route and its antenna rounds (from (929.28, 808.92) to (925.92, 816.48) um): the legalization of the third round's two new diodes pushed it aside, and the incremental detailed route does not mend the wire of a cell that moved. Its project checks and views did not run.

A first fix, every placed cell locked while the new diodes are legalized, failed when tried on signoff-8's third-round database: ``repair_antennas`` had put a new diode inside the padding of the scan flop ``u_tile.captured[2][13]_reg``, and with the flop locked the legalizer moved nothing and stopped (``DPL-0011 Padding check failed``, ``DPL-0033``). It was not committed. The hazard stays open: whenever the legalization after an antenna repair in the second or third round moves a routed cell, that cell's net can be left open. In signoff-9 no cell moved in either round (every instance kept its place between ``5_4_eco_full.odb`` and ``5_4_eco_routed.odb``, and between ``5_eco_full.odb`` and ``5_eco_routed.odb``).

Clean run signoff-9 (1395510)
-----------------------------

``make signoff THREADS=8`` from a clean checkout of 1395510 with an empty ``build/`` and an empty ``signoff/pending`` took 2 hours 27 minutes. The second round buffered 28 SRAM outputs from 60% of their limit and put 37 delay cells in, and the third round buffered 2 more and put 9 delay cells in. The command's verdict::

    PASS  electrical   19 of 19 items passed, 107 s
    PASS  slack        39 of 39 items passed, 108 s
    PASS  routing      6 of 6 items passed, 355 s
    PASS  lvs          13 of 13 items passed, 629 s
    PASS  drc          3 of 3 items passed, 2632 s
    figures: ... setup_slack_ns=0.27017 hold_slack_ns=0.068294 ...
    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks::

    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.554 ns (flops alone 0.554 ns, ctl_clk 0.275 ns), fast 0.259 ns
    check-power: PASS idle 3.1041 mW is 4.3% of sustained load 72.7573 mW (limit 15%)
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output

The views were built and both standalone SDCs and the abstract passed their read-backs. ``runs/signoff.csv`` and ``runs/final.png`` are from this run.

.. list-table::
   :header-rows: 1

   * -
     - signoff-7 (b7d2706)
     - signoff-9 (1395510)
   * - Setup, slow, func (ns)
     - +0.274
     - +0.270
   * - Hold, fast (ns)
     - -0.032
     - +0.068
   * - Capacitance pins
     - 2
     - 0
   * - Skew, slow (ns)
     - 0.555
     - 0.554
   * - Standard-cell area (um2)
     - 1,147,644
     - 1,148,936
   * - Verdict
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF PASS

A stray congestion report, this time under the name ``\001``, was again left in the checkout's root during the first ECO round, with the same first lines as before. Hold at the fast corner is now set by a scan path (``u_carrier.part_pair[1][8]_reg/SCD``), not by an SRAM input.
