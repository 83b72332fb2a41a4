Release 1.0 (runs signoff-10 and release-1)
===========================================

Release 1.0 is commit ece7527. Its flow, RTL and constraints are those of 1395510, which signoff-9 signed off, and it adds only the records of that run.

Clean run signoff-10
--------------------

``make signoff THREADS=8`` from a fresh clone at ece7527, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 36 minutes, partly beside another run. It ended with exit 0::

    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.554 ns (flops alone 0.554 ns, ctl_clk 0.275 ns), fast 0.259 ns
    check-power: PASS idle 3.1041 mW is 4.3% of sustained load 72.7573 mW (limit 15%)
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output

The run repeated signoff-9 exactly. Its ``6_final.def`` and the databases of the second and third ECO rounds equal signoff-9's byte for byte (so again no cell moved in their antenna rounds), every sign-off figure is the same, ``runs/signoff.csv`` came out unchanged, and so did the layout picture. ``make views`` wrote the whole hand-off set from this database. The global router again left a congestion report under a garbage name in the checkout's root (``_b055b348f1550000_p_odb__dbRow`` this time).

Release run release-1
---------------------

``signoff run signoff/fdmd.toml --release --out build/signoff/fdmd-release`` in the same checkout, after ``make signoff``, took 22 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of signoff-10 and passed. Four checks had nothing to judge. ``frozen`` and ``rebuilt``, because the configuration freezes nothing and lists no committed view, ``levels``, because the block has no hardened partition, and ``faults``, because the configuration lists no planted fault. The command's notes say what it did not cover: the DRC ran without the kit's extra rules and without the density check, since the release has over 10,000 cells, the SRAMs are black boxes to DRC and LVS, and equivalence was proved with ``scan_en`` and ``test_mode`` at 0, with 134 of 25,040 compare points resting on 20,000 random cycles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
   * - Setup, func, slow / typical / fast (ns)
     - +0.270 / +1.722 / +2.543
   * - Hold, func, slow / typical / fast (ns)
     - +0.248 / +0.134 / +0.068
   * - Setup and hold, shift, slow / fast (ns)
     - +1.673 / +6.205 and +0.248 / +0.068
   * - Skew, slow / fast (ns, own check)
     - 0.554 / 0.259
   * - IR drop, VSS / VDD
     - 0.512% / 0.45%
   * - Idle power, typical / slow (own check)
     - 4.27% (3.10 of 72.76 mW) / 4.22% (2.53 of 60.01 mW)
   * - Standard-cell area (um2)
     - 1,148,936

Left open at the release: the skew is 4 ps over the 0.55 ns aim (``skew.rst``), a cell moved by the legalization of a late antenna round can leave its net open (``eco-hold.rst``), an antenna round can route a trunk net again below Metal4 (``skew.rst``, seen in signoff-11), and the stray congestion report.
