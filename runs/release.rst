Releases
========

Release 2.0 (runs signoff-34 and release-8)
-------------------------------------------

Release 2.0 is the build of commit c58161f, which signoff-34 signed off: ``make signoff THREADS=8`` from a fresh clone with an empty ``build/``, 2 hours 37 minutes to the end of the views. c58161f is the flow of fa8e375, whose last ECO round judges the register clock pins at the typical corner (``clock-pin-slew.rst``), with an empty ``tb/pending``. ``signoff run signoff/fdmd.toml -j 8 --record`` gave::

    PASS  clocks       16 of 16 items passed, 252 s
    PASS  drc          3 of 3 items passed, 2323 s
    figures: bench_cycles_per_line=256 synth_cells=58233 die_area_um2=4.3566e+06 core_area_um2=4.2271e+06 cell_area_um2=1.0827e+06 wire_length_um=3.2745e+06 power_mw=71.578 period_ns=8 setup_slack_ns=0.27086 hold_slack_ns=0.058103 timed_endpoints=38944 exceptions=7 excepted_endpoints=1778 max_delays_ns=8
    SIGNOFF PASS fdmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no locked limits beside it, so ``lock`` had nothing to compare in that run. The worst register clock pin read 136.75 ps at the typical corner (``u_readout.tile_tuser[17]_reg/CLK``), and the project checks passed (rule check 0 violations with 898 trunk nets, skew 0.536 and 0.182 ns, idle 1.73% of load, scan 7,282 of 7,282, four-state pass, the views and the drop-in comparison).

``signoff run signoff/fdmd.toml -j 8 --release --out build/signoff/release-8`` then ran on signoff-34's results, in a clone of 8f4e5fb (the build commit with the ``runs/signoff.csv`` that signoff-34 recorded) with the locked limits beside it, in about 17 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in earlier releases, the DRC ran without the kit's extra rules and without the density check, since the release has over 10,000 cells, and the SRAMs are black boxes to DRC and LVS. At a release the mutant check counts the design's own bench alone, and mutants 6, 7 and 23 (of 30) and 90 and 99 (of 20 control mutants) survive it, 90% in each group against limits of 85% and 70%. The check bench catches all of them but mutant 7 (``mutants.rst``).

Release 2.0, second layout (run signoff-32), not signed off
-----------------------------------------------------------

Layout signoff-32 is ``make signoff THREADS=8`` of e536983 from a fresh clone with an empty ``build/``. It adds three changes to the first layout below: clock nets that drive a further clock stage are trunks (``mixed-clock-nets.rst``), the run end is registered from the flush end (``run-end.rst``), and the route through the tile gap holds back less of Metal2 (``tile-gap-route.rst``). Its checkout was moved to 5c78a56 during the ECO stage, a commit that empties ``tb/pending`` and changes run records and a bad-input script, none of them a build input.

``signoff run signoff/fdmd.toml -j 8 --record`` gave SIGNOFF FAIL with 28 checks passed and ``clocks`` failed, on one register clock pin at the typical corner::

    FAIL  clocks       14 of 16 items passed, 274 s
            fail slew/func/typ_1p20V_25C: 189.82 ps (at most 150), u_tile.ram_addr[2][7]_reg/CLK; 1 of 7282 pins over
            fail slew/shift/typ_1p20V_25C: 189.82 ps (at most 150), u_tile.ram_addr[2][7]_reg/CLK; 1 of 7282 pins over
    SIGNOFF FAIL fdmd (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The project checks passed (rule check 0 violations, skew 0.531 and 0.229 ns). ``signoff run --release`` was not run. The fix of the first ECO round's late-branch step (a8e3aeb) was run in signoff-33, which was stopped in its ECO stage, and the repair of the clock pin slew in signoff-34.

Release 2.0, first layout (runs signoff-28 and signoff-28b), not signed off
---------------------------------------------------------------------------

Release 2.0 is the 125 MHz speed grade. It is not signed off: the sign-off command fails ``clocks`` on one register clock pin at the typical corner (157.59 ps against 150 ps), which ``tb/pending`` lists. Every other check of the command and every project check passes on signoff-28b's database. ``signoff run --release`` was not run, since an item is open, and release 1.4.1 remains the signed-off release.

Its best database comes from two runs. signoff-28 is ``make signoff THREADS=8`` of 4628681 from a fresh clone with an empty ``build/``, which reached GDS in 1 hour 26 minutes. Its checkout was moved to ac8d6ba before the last ECO round, whose trim then made the skew worse (0.709 ns), and its sign-off run was stopped. signoff-28b ran that last round again at e4a70a4 in a copy of signoff-28's build folder and continued with ``make signoff``: SIGNOFF FAIL on ``clocks`` alone (28 passed), then the project checks and the views. The flow scripts of e4a70a4 equal those of the build commit of these documents, which adds the project checks at the core period of ``design.json`` (40e2b19). We ran the power and four-state checks again with those, and the views after them, in signoff-28b's folder.

With ``tb/pending`` listing the two slew items, ``signoff run signoff/fdmd.toml -j 8`` on the same database gave SIGNOFF OPEN: 29 passed, ``clocks`` open, ``record`` 16 of 16 against signoff-28b's recorded figures (run signoff-28b-open, 44 minutes). What differs from a single clean run is written in ``runs/speed-grade.rst``. A clean ``make signoff`` of the build commit has not been made.

Release 1.4.1 (runs signoff-27, release-6 and release-7)
--------------------------------------------------------

Release 1.4.1 is the build of commit ddabd05, which signoff-27 signed off. It has the function and the masks of release 1.4 and holds the run-end change in the form that the requirements give for an ECO (Verification and sign-off). The frozen design is release 1.3: ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``design.json`` and ``signoff/fdmd.toml`` are those of 53a1dcb (``git diff 53a1dcb ddabd05`` lists none of them), and the scripts of the base stages are those of 53a1dcb too. The change is ``eco/run-end``: ``change.txt`` and the base digest as in release 1.4, and three patches against the frozen tree, which ``make eco-source`` applies to ``build/eco/run-end/source``. ``signoff/fdmd_run_end.toml`` signs it off with the same locked limits.

The release commit changes only documents and run records relative to ddabd05. At the release commit, ``git diff --stat ddabd05`` lists these files:

- ``README.md``
- ``doc/integration.rst``
- ``runs/release.rst``
- ``runs/runs.rst``
- ``runs/signoff.csv``

Of these, ``runs/signoff.csv`` is read by the sign-off command, in the record check of a release run, and holds the figures that signoff-27 recorded for both configurations. ``signoff/pending`` is empty, as it was at ddabd05.

The patches
~~~~~~~~~~~

- ``rtl.patch`` is ``git diff`` of ``rtl/`` from 53a1dcb to 0922d31, release 1.4's release commit, as in release 1.4.
- ``tests.patch`` is ``git diff`` of ``tb/``, ``model/`` and ``tests/cases/README.md`` between the same two commits, with one addition: the bench reads its cases from the folder that ``FDMD_CASES`` gives, ``tests/cases/`` by default. The sign-off command runs the bench from the project's root, so the patched bench must be told to read the patched copy's cases, and ``eco/run-end/design.json`` and the check bench's entry in ``signoff/fdmd_run_end.toml`` define it.
- ``cases.patch`` is ``git diff`` of the other files of ``tests/cases/`` between the same two commits: the new case ``run_end`` (three files) and the ten cases whose script changed.

We carry the cases in the patch rather than regenerate them in the copy. The bench's inputs are then fixed by the commit, as the frozen cases are, and do not depend on the Python version that runs the generator. ``make check-eco-cases`` still runs the patched generator in a scratch folder, which takes 4 seconds, and requires the same 36 files. With one digit of ``run_end.script.hex`` changed in a copy of the patched tree, it failed as it must::

    diff -r -x README.md build/checks/eco_cases/tests/cases/run_end.script.hex /tmp/badsrc/tests/cases/run_end.script.hex
    3c3
    < 06ffffffff000000000003000000000000000000
    ---
    > f6ffffffff000000000003000000000000000000
    make: *** [Makefile:237: check-eco-cases] Error 1

Applied to a copy of 53a1dcb's tree, the three patches give ``rtl/``, ``model/`` and ``tests/cases/`` equal to those of 0922d31 (``diff -r``), and ``tb/`` differs only in ``FDMD_CASES``. ``make eco-source-bad`` changes one context line of the first hunk of ``rtl.patch`` in a copy of ``rtl/`` and requires the patch to be refused::

    patching file rtl/fdmd_csr.sv
    Hunk #1 FAILED at 70.
    1 out of 5 hunks FAILED
    eco-source-bad: rtl.patch is refused on a frozen tree with one context line changed, as it must be

Trial on signoff-26's base
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the clean run, the new make targets ran on the tree that was then committed as 229ad23, in a build folder that held signoff-26's base stages (its ``build/pnr``, ``build/synth`` and ``build/rules``, with their input digests):

- ``make synth`` wrote a netlist equal to signoff-26's base netlist byte for byte, and ``make gds`` then found every base stage up to date.
- ``make eco-synth`` wrote a netlist of the patched copy equal to signoff-26's ``build/eco/run-end/synth/fdmd.v``.
- ``make metal-eco ECO=eco/run-end THREADS=8`` took 493 s. Its database, DEF, netlist and spare table equal signoff-26's byte for byte, and ``base_layers.py --layers`` found all 34 layers of its GDS equal to signoff-26's GDS (``PASS mask-layers: 0 of 34 layers differ``). The GDS differs from signoff-26's only in the dates of its library record and 685 cell header records, and the SPEF only in its ``*DATE`` line.
- ``signoff run signoff/fdmd_run_end.toml`` without ``--record``: 30 checks passed and record failed, since ``runs/signoff.csv`` had no row for ``fdmd_run_end`` yet. Among them ``frozen`` 8 of 8, ``goals`` 8 of 8, ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``gatesim`` 24 of 24 and the bench 16 of 16 with ``test=run_end``.
- ``make checks`` with the change's variables gave signoff-26's figures: skew 0.509 and 0.219 ns, ``ctl_clk`` 0.445 and 0.166 ns, idle 1.0402 mW of 54.9378 mW, chains 977 976 977 977 977 976 979 442. ``make views`` wrote the 16 files into ``build/eco/run-end/views``, and the two power reports differ from signoff-26's only in the paths that they name.
- ``make checks`` with release 1.3's variables (``build/checks/fdmd``) ran every check. Without a release 1.3 sign-off run in that folder there were no sign-off parasitics, so skew was taken on placement estimates and failed at 0.849 ns, as it must on those estimates; with signoff-24's parasitics it gave 0.509 and 0.219 ns, release 1.3's figures. The scan chains were release 1.3's, 977 976 977 977 977 976 978 439.
- ``make ci`` from a fresh clone of 229ad23 with an empty ``HOME`` passed in 586 s, with the machine shared with this trial and the first clean run. The change's lock, design, bench, coverage and mutant checks on the patched copy took 117 s when run alone.

The trial showed two hazards of a borrowed build folder. The folder first linked to signoff-26's ``build/pnr``, and a first ``make metal-eco`` at 4 threads, which the input digests count, began to rebuild the base stages and wrote the floorplan and power grid databases into signoff-26's folder before it was stopped. Both came out byte for byte as before, since their md5 sums still match the digests of signoff-26's later stages. The folder was then made a copy. There, after the digest files were copied without their times, make remade the floorplan, the power grid and the placement, again byte for byte the same.

A first clean run of 229ad23 (signoff-27a) was ended by hand after 16 minutes, in its global route, when we added ``-j $(THREADS)`` to every sign-off run, so that the two runs of ``make signoff`` do not each take every core. ddabd05 differs from 229ad23 only in that and in documents.

Clean run signoff-27
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at ddabd05, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 35 minutes and ended with exit 0. The base build to GDS took 1 hour 22 minutes. The two halves then ran side by side: release 1.3's sign-off took 42 minutes and its project checks 20 minutes, while the digest check, the patched copy, the change and the patched copy's synthesis took 8 minutes and the change's sign-off 42 minutes, followed by its project checks and the views::

    PASS base-digest: 9 layers of build/pnr/6_final.gds equal to eco/run-end/base-1.3.digest (6.7 s)
    check-eco-cases: the patched generator writes the 36 case files of the patch
    eco: 54 nets changed (19 new), 35 of them lose their wire
    eco: 0 routing violations
    eco: antenna round 0, 0 changed or rerouted nets break a rule:
    eco: 237472 cells, each with the master, location and orientation of the input
    eco: 3 other nets were rerouted by the router around the change, see build/eco/run-end/reports/eco_rerouted.rpt
    PASS mask-layers: 9 of 34 layers differ between build/pnr/6_final.gds and build/eco/run-end/6_final.gds, all in the metal stack: Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS fdmd_run_end: 30 passed; not applicable: rebuilt, levels, faults, record

The project checks, release 1.3 first::

    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.439 ns), fast 0.219 ns (flops alone 0.208 ns, ctl_clk 0.164 ns) against 0.6 ns on build/pnr/6_final.odb
    check-power: PASS idle 1.0216 mW is 1.9% of sustained load 54.9182 mW (limit 15%), standard cells at the typical corner, build/pnr/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439 (chain 7 on ctl_clk), 7277 of 7277 scan flops, build/pnr/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/synth/fdmd.v

    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/eco/run-end/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.445 ns), fast 0.219 ns (flops alone 0.208 ns, ctl_clk 0.166 ns) against 0.6 ns on build/eco/run-end/6_final.odb
    check-power: PASS idle 1.0402 mW is 1.9% of sustained load 54.9378 mW (limit 15%), standard cells at the typical corner, build/eco/run-end/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 979 442 (chain 7 on ctl_clk), 7281 of 7281 scan flops, build/eco/run-end/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/eco/run-end/synth/fdmd.v

``runs/signoff.csv`` holds the 14 figures of each configuration that the two runs recorded, under ``fdmd`` and ``fdmd_run_end``. The two runs rewrite the file at their ends, which were 8 minutes apart, and both sets of rows are in it.

Same masks
~~~~~~~~~~

signoff-26's build folder was still at hand, so the changed layout of signoff-27 was compared with it directly:

- GDS: ``base_layers.py --layers`` on signoff-26's ``build/eco/run-end/6_final.gds`` against signoff-27's found every one of the 34 layers equal, the metal stack included (``PASS mask-layers: 0 of 34 layers differ``). The two files have the same length and differ only in the library record and the 685 cell header records, which hold the dates of writing.
- The changed database, DEF, netlist and spare table, and the patched copy's synthesized netlist, are signoff-26's byte for byte (``cmp``).
- The rebuilt base netlist and the rebuilt final DEF of release 1.3 are signoff-24's and signoff-26's byte for byte, and the rebuilt GDS matched the committed digest.

Every figure in the report of the change's run equals the one in signoff-26's report, 91 of 92, and the one that differs is the RTL simulation time (0.76 against 1.19 s). Every figure of release 1.3's run equals signoff-24's, 86 of 87, with the same exception (0.81 against 0.65 s). The project checks gave signoff-24's figures on release 1.3 and signoff-26's on release 1.4.1. No figure of the design moved.

The hand-off views were written from the changed layout into ``build/eco/run-end/views``. Ten of the 16 files equal signoff-26's byte for byte. The GDS differs only in its dates, each of the three SPEF files only in its ``*DATE`` line, and the two power reports only in the paths of the views and the activity that they name.

Release runs release-6 and release-7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release -j 8`` on signoff-27's results, in its checkout with the ``runs/signoff.csv`` that it had recorded, once for each configuration and side by side::

    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fdmd_run_end: 31 passed; not applicable: rebuilt, levels, faults

Each took about 15 minutes (935 and 921 s), and each record check compared its figures with the 16 that signoff-27 had recorded under its own name and passed (16 of 16). As in earlier releases, the DRC ran without the kit's extra rules and without the density check, since the release has over 10,000 cells, and the SRAMs are black boxes to DRC and LVS. Mutant 7 survives in both (``mutants.rst``).

``make ci`` from a fresh clone of the release commit, with an empty ``HOME``, passed in 442 s, against 410 s for release 1.4. The lock, design, bench, coverage and mutant checks of the change's configuration on the patched copy, with ``eco-source-bad`` and ``check-eco-cases``, are the new part.

Release 1.4 (runs signoff-26 and release-5)
--------------------------------------------

Release 1.4 is the build of commit a5be3b1, which signoff-26 signed off. It adds ``IRQ_STATUS`` bit 3 ``RUN_END`` and ``IRQ_ENABLE`` bit 3 to release 1.3 as a metal-only change (``run-end.rst``). The base stages rebuild release 1.3 from the RTL of 53a1dcb, which ``make synth`` gets by taking ``eco/run-end/rtl.patch`` back out of ``rtl/``, and from the flow scripts of 53a1dcb, which release 1.4 does not change. ``make metal-eco ECO=eco/run-end`` then changes that layout in 19 spare cells and the metal and via layers.

The release commit changes only documents and run records relative to a5be3b1. At the release commit, ``git diff --stat a5be3b1`` lists these files:

- ``README.md``
- ``doc/design_review.rst``
- ``doc/integration.rst``
- ``doc/plan.rst``
- ``runs/metal-eco.rst``
- ``runs/release.rst``
- ``runs/reset_lead.tcl``
- ``runs/run-end.png``
- ``runs/run-end.rst``
- ``runs/run_end_picture.py``
- ``runs/runs.rst``
- ``runs/signoff.csv``
- ``tests/signoff/README.rst``

Of these, ``runs/signoff.csv`` is read by the sign-off command, in the record check of a release run, and holds the figures that signoff-26 recorded. ``runs/reset_lead.tcl`` and ``runs/run_end_picture.py`` write the reset-path figures and ``runs/run-end.png`` below, and no build step reads them. ``signoff/pending`` is empty, as it was at a5be3b1.

Clean run signoff-26
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at a5be3b1, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 49 minutes and ended with exit 0. The base build to GDS took 1 hour 36 minutes (1 hour 16 minutes in signoff-24, which had the machine to itself; this run shared it with the trial sign-off of ``run-end.rst``), and the digest check, the change and its mask record 9 minutes::

    PASS base-digest: 9 layers of build/pnr/6_final.gds equal to eco/run-end/base-1.3.digest (6.5 s)
    eco: 54 nets changed (19 new), 35 of them lose their wire
    eco: 0 routing violations
    eco: antenna round 0, 0 changed or rerouted nets break a rule:
    eco: 237472 cells, each with the master, location and orientation of the input
    eco: 3 other nets were rerouted by the router around the change, see build/eco/run-end/reports/eco_rerouted.rpt
    PASS base-layers: 9 layers equal in build/pnr/6_final.gds and build/eco/run-end/6_final.gds (4.9 s)
    PASS mask-layers: 9 of 34 layers differ between build/pnr/6_final.gds and build/eco/run-end/6_final.gds, all in the metal stack: Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
    PASS  frozen       8 of 8 items passed
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS fdmd: 30 passed; not applicable: rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/eco/run-end/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.445 ns), fast 0.219 ns (flops alone 0.208 ns, ctl_clk 0.166 ns) against 0.6 ns on build/eco/run-end/6_final.odb
    check-power: PASS idle 1.0402 mW is 1.9% of sustained load 54.9378 mW (limit 15%), standard cells at the typical corner, build/eco/run-end/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 979 442 (chain 7 on ctl_clk), 7281 of 7281 scan flops, build/eco/run-end/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/eco/run-end/synth/fdmd.v

The rebuilt base netlist and the rebuilt final DEF of release 1.3 are signoff-24's byte for byte (``cmp``), and the rebuilt GDS matched the committed digest of signoff-24's base layers on all nine layers. The change took the same 19 spares as the trials in ``run-end.rst``, and the final stage found the other 1,381 spares unchanged. ``frozen`` compared the changed layout with the rebuilt release 1.3 final database and found 0 cells added, removed, resized or moved, the four taken flops as the only changes to the clock tree, and 57 nets rerouted: the 54 changed nets and the three that the router rerouted around them (``_004480_``, ``clknet_3_7__leaf__041787_``, ``clknet_3_5__leaf__041785_``). ``gatesim`` ran the bench, ``test=run_end`` included, on the changed netlist. The goals check passed both clock goals, with ``clock_power_mw`` 10.64 and ``clock_latency_ns`` 2.79. ``make views`` wrote the whole hand-off set, 16 files, from the changed layout.

The new paths through the taken spares, from the stage's own timing on the new extraction (``build/eco/run-end/reports/eco_func_spares.rpt`` and ``eco_shift_spares.rpt``), are:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Run-end toggle (``core_clk``, through ``spare_c27_xnor2_1_0`` and ``spare_c27_mux2_1_0``)
     - +4.879
     - +7.057
     - +1.003
     - +0.366
   * - Run end into ``IRQ_STATUS`` bit 3 and ``ctl_irq`` (core to control, one core period, through ``spare_c27_nand2_1_1``)
     - +3.577
     - +6.561
     - +0.996
     - +0.350
   * - ``IRQ_ENABLE`` bit 3 (through ``spare_c27_mux2_1_1``)
     - +13.170
     - +15.370
     - +1.083
     - +0.378
   * - Read data bit 3 (through ``spare_c26_mux2_1_1``)
     - +3.992
     - +6.695
     - +1.066
     - +0.352
   * - Paths from the four flops, scan links included, ``shift``
     - +47.786
     - +49.028
     - +0.546
     - +0.189

Design review G2 asks in what order an assertion of ``core_rst_n`` reaches the two inputs of ``run_done`` (``spare_c27_nor2_1_0``). ``runs/reset_lead.tcl`` reports both paths on the release database, with the clear arcs of the flops enabled. The core reset term falls first at both corners: at the fast corner ``spare_c27_nand2_1_0/Y`` rises 0.056 ns after ``u_core_rst.stage2_reg/Q`` falls, while the fall of ``running`` reaches the other input through ``_092720_``, three reset buffers, the clear of ``u_smp_in.running_reg``, ``_050884_`` and ``_092715_`` 1.209 ns after it (0.160 and 3.377 ns at the slow corner). With ``test_mode`` at 0 these are the only paths from that flop to the gate. Reset assertion is not timed by the mode SDC, so no check holds this order in a later change.

Release run release-5
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fdmd.toml --release`` on the results of signoff-26, in its clone, with its output in ``build/signoff/fdmd-release``, took 17 minutes and ended with exit 0::

    PASS  frozen       8 of 8 items passed, 248 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's figures with those that signoff-26 had recorded in ``runs/signoff.csv``, and passed. ``frozen`` counts among the 31 checks because the configuration now holds a ``[frozen]`` table. The DRC ran without the kit's extra rules and without the density check, since the release has over 10,000 cells, and the SRAMs are black boxes to DRC and LVS. Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and 137 of 25,052 compare points of the ``rtl`` check rest on 20,000 random cycles. Mutant 7 survives (``mutants.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-24)
     - Release 1.4 (signoff-26)
   * - Setup, func, slow / typical / fast (ns)
     - +0.505 / +1.880 / +2.655
     - +0.506 / +1.880 / +2.655
   * - Hold, func, slow / typical / fast (ns)
     - +0.212 / +0.119 / +0.054
     - +0.211 / +0.119 / +0.054
   * - Setup, shift, slow (ns)
     - +2.332
     - +2.313
   * - Core-domain skew, slow / fast (ns)
     - 0.509 / 0.219
     - 0.509 / 0.219
   * - ``ctl_clk`` spread, slow / fast (ns)
     - 0.439 / 0.164
     - 0.445 / 0.166
   * - ``clock_power_mw`` / ``clock_latency_ns``
     - 10.636 / 2.791
     - 10.643 / 2.791
   * - Idle / load power, typical (mW)
     - 1.02 / 54.92
     - 1.04 / 54.94
   * - IR drop (VSS)
     - 0.204%
     - 0.204%
   * - Wire length (um)
     - 3,298,155
     - 3,301,285
   * - Scan chain lengths
     - 977 976 977 977 977 976 978 439
     - 977 976 977 977 977 976 979 442
   * - Spares free
     - 1,400
     - 1,381

The README gives the causes of the four figures that are worse. The synthesized netlist that sign-off counts has 58,359 cells (49,392 without buffers and ties) against 58,436 (49,471) in release 1.3, because the new RTL's reference netlist is synthesized without memory widening (``run-end.rst``); the layout's cells are those of release 1.3.

Earlier run of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

- signoff-25 (12bb0b7) was ended by hand in its base route, 5 minutes after it started, so that the release would be built with the mask record of a5be3b1.

Release 1.3 (runs signoff-24 and release-4)
-------------------------------------------

Release 1.3 is the build of commit 53a1dcb, which signoff-24 signed off. Its RTL and constraints are those of release 1.2. It adds 56 clusters of spare cells to the placement (``spares.rst``), the metal-only ECO stage and the base-layer comparison of two GDS files (``metal-eco.rst``), the electrical step's repair of clock pin slew, and the check bench (``mutants.rst``). The first clean run of the candidate, signoff-23 of c81ca75, failed the clocks check, and 53a1dcb is its fix.

The release commit changes only documents and run records relative to 53a1dcb. At the release commit, ``git diff --stat 53a1dcb`` lists these files:

- ``README.md``
- ``doc/design_review.rst``
- ``doc/integration.rst``
- ``runs/final.png``
- ``runs/metal-eco.rst``
- ``runs/release.rst``
- ``runs/runs.rst``
- ``runs/signoff.csv``
- ``runs/spares.rst``

Of these, ``runs/signoff.csv`` is read by the sign-off command, in the record check of a release run, and holds the figures that signoff-24 recorded. ``signoff/pending`` is empty, as it was at 53a1dcb.

Clean run signoff-24
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at 53a1dcb, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 21 minutes and ended with exit 0::

    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.439 ns), fast 0.219 ns (flops alone 0.208 ns, ctl_clk 0.164 ns) against 0.6 ns on build/pnr/6_final.odb
    check-power: PASS idle 1.0216 mW is 1.9% of sustained load 54.9182 mW (limit 15%), standard cells at the typical corner, build/pnr/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439 (chain 7 on ctl_clk), 7277 of 7277 scan flops, build/pnr/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/synth/fdmd.v

The electrical step gave ``clkbuf_3_4__f_core_clk_regs`` an ``sg13g2_buf_16``, as in trial t2, and the clocks check then read 122 ps at worst. The goals check passed both clock goals, with ``clock_power_mw`` 10.64 and ``clock_latency_ns`` 2.79. The placement and the spare table are the same as signoff-23's, byte for byte, and the final stage found all 1,400 spares unchanged. ``make views`` wrote the whole hand-off set, 16 files with the spare table.

Release run release-4
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fdmd.toml --release`` on the results of signoff-24, with its output in ``build/signoff/fdmd-release``, took 19 minutes and ended with exit 0::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that signoff-24 had recorded in ``runs/signoff.csv``, and passed. The DRC ran without the kit's extra rules and without the density check, since the release has over 10,000 cells, and the SRAMs are black boxes to DRC and LVS. Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, with 134 of 25,040 compare points of the ``rtl`` check resting on 20,000 random cycles. Mutant 7 survives (``mutants.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-20)
     - Release 1.3 (signoff-24)
   * - Setup, func, slow / typical / fast (ns)
     - +0.354 / +1.806 / +2.618
     - +0.505 / +1.880 / +2.655
   * - Hold, func, slow / typical / fast (ns)
     - +0.180 / +0.137 / +0.066
     - +0.212 / +0.119 / +0.054
   * - Setup, shift, slow (ns)
     - +1.649
     - +2.332
   * - Core-domain skew, slow / fast (ns)
     - 0.523 / 0.251
     - 0.509 / 0.219
   * - ``clock_power_mw`` / ``clock_latency_ns``
     - 10.72 / 2.82
     - 10.64 / 2.79
   * - Idle / load power, typical (mW)
     - 1.00 / 54.97
     - 1.02 / 54.92
   * - IR drop (VSS)
     - 0.203%
     - 0.204%
   * - Cell area, fill aside (um2)
     - 1,066,352
     - 1,085,597
   * - Spares
     - none
     - 56 clusters, 1,400 cells

The README gives the causes of the three figures that are worse.

Clean run signoff-23 (candidate c81ca75)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at c81ca75, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 15 minutes and ended with exit 2::

    FAIL  clocks       14 of 16 items passed, 227 s
            fail slew/func/typ_1p20V_25C: 172.25 ps (at most 150), u_smp_in.cycle_count[3]_reg/CLK; 2 of 7277 pins over
    SIGNOFF FAIL fdmd (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.439 ns), fast 0.219 ns (flops alone 0.208 ns, ctl_clk 0.164 ns) against 0.6 ns on build/pnr/6_final.odb
    check-power: PASS idle 1.0135 mW is 1.8% of sustained load 54.9106 mW (limit 15%), standard cells at the typical corner, build/pnr/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439 (chain 7 on ctl_clk), 7277 of 7277 scan flops, build/pnr/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/synth/fdmd.v

The goals check passed both clock goals, with ``clock_power_mw`` 10.63 and ``clock_latency_ns`` 2.79. ``make views`` wrote the whole hand-off set, 16 files with the spare table. ``runs/signoff.csv`` holds the figures that signoff-23 recorded. The sign-off command reported nothing about the spares: structure, equivalence, crossings and LVS passed, so the configuration needs no entry for them.

The cause of the clock pin slew and its fix (53a1dcb) are in ``spares.rst``. Trial t2 ran the fixed step and the rest of the flow on signoff-23's databases, and the worst clock pin read 125 ps at the typical corner on the flow's extraction. The figures of signoff-23 are in ``signoff.csv`` of commit f5be56e.

Earlier runs of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- signoff-21 (f52b88a) stopped at global route, when the trunk pin step moved trunk cells onto spares (design review C14).
- signoff-22 (c81ca75) was ended by hand in the first ECO round's route, by a process kill that was meant for another build. It reached global route with setup +0.020 ns, and its placement is the one in ``spares.png``, the same as signoff-23's.

Release 1.2 (runs signoff-20 and release-3)
-------------------------------------------

Release 1.2 is the build of commit 140bd24, which signoff-20 signed off. Its RTL and constraints are those of release 1.1. The flow rebuilds the clock tree with sized buffers, a repeater every 300 um and balance by construction, adds the first ECO round's steps that trim the ``ctl_clk`` root chain and delay early clock clusters, and moves antenna diodes on trunk nets clear of the Metal4 supply links (``clock-tree.rst``). The two clock goals of the release, ``clock_power_mw`` at most 18.0 and ``clock_latency_ns`` at most 3.0, stand in ``signoff/fdmd.toml``.

The release commit changes only documents and run records relative to 140bd24. At the release commit, ``git diff --stat 140bd24`` lists these files:

- ``README.md``
- ``doc/design_review.rst``
- ``doc/integration.rst``
- ``doc/plan.rst``
- ``runs/clock-tree.rst``
- ``runs/final.png``
- ``runs/release.rst``
- ``runs/runs.rst``
- ``runs/signoff.csv``

Of these, only ``runs/signoff.csv`` is read by the sign-off command, in the record check of a release run. It holds the 14 figures that signoff-20 recorded.

Clean run signoff-20
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at 140bd24, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 42 minutes and ended with exit 0::

    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.523 ns (flops alone 0.523 ns, ctl_clk 0.393 ns), fast 0.251 ns (flops alone 0.244 ns, ctl_clk 0.144 ns) against 0.6 ns on build/pnr/6_final.odb
    check-power: PASS idle 1.0024 mW is 1.8% of sustained load 54.9650 mW (limit 15%), standard cells at the typical corner, build/pnr/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439 (chain 7 on ctl_clk), 7277 of 7277 scan flops, build/pnr/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/synth/fdmd.v

The goals check passed both clock goals, with ``clock_power_mw`` 10.72 and ``clock_latency_ns`` 2.82. ``make views`` wrote the whole hand-off set, the standalone SDCs reproduced the mode SDCs' worst slack, and the abstract passed its reserved-track read-back. The DRC of this run included the kit's extra rules (862 rules, 0 violations).

Release run release-3
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fdmd.toml --release`` on the results of signoff-20, with its output in ``build/signoff/fdmd-release``, took 20 minutes and ended with exit 0::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that signoff-20 had recorded in ``runs/signoff.csv``, and passed. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, for the same reasons as in release-1. The DRC ran 590 rules, without the kit's extra rules and without the density check, since the release has over 10,000 cells. The SRAMs are black boxes to DRC and LVS. Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, with 132 of 25,040 compare points resting on 20,000 random cycles. Five mutants survive (6, 7, 23, 90 and 99, ``mutants.rst``).

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-14)
     - Release 1.2 (signoff-20)
   * - Verdicts, clean run / release run
     - SIGNOFF PASS (29) / SIGNOFF PASS (30)
     - SIGNOFF PASS (29) / SIGNOFF PASS (30)
   * - Setup, func, slow / typical / fast (ns)
     - +0.333 / +1.757 / +2.564
     - +0.354 / +1.806 / +2.618
   * - Hold, func, slow / typical / fast (ns)
     - +0.251 / +0.137 / +0.069
     - +0.180 / +0.137 / +0.066
   * - Setup and hold, shift, slow / fast (ns)
     - +1.783 / +6.235 and +0.251 / +0.069
     - +1.649 / +6.194 and +0.180 / +0.066
   * - Skew, core_clk, slow / fast (ns, own check)
     - 0.509 / 0.251
     - 0.523 / 0.251
   * - Spread, ctl_clk, slow / fast (ns, own check)
     - 0.278 / 0.143
     - 0.393 / 0.144
   * - Insertion delay, core_clk, slow and fast (ns)
     - 3.977 to 4.486 and 1.808 to 2.059
     - 2.708 to 3.231 and 1.088 to 1.339
   * - Insertion delay, ctl_clk, slow and fast (ns)
     - 4.093 to 4.371 and 1.721 to 1.863
     - 2.485 to 2.878 and 1.029 to 1.172
   * - Mean insertion delay, core_clk / ctl_clk, slow and fast (ns)
     - 4.195 / 4.220 and 1.905 / 1.778
     - 2.822 / 2.741 and 1.166 / 1.121
   * - ``clock_power_mw`` / ``clock_latency_ns`` (sign-off)
     - 26.27 / 4.22
     - 10.72 / 2.82
   * - IR drop, VSS / VDD
     - 0.512% / 0.45%
     - 0.203% / 0.199%
   * - Idle power, typical / slow (standard cells)
     - 4.27% (3.10 of 72.75 mW) / 4.22% (2.53 of 60.00 mW)
     - 1.82% (1.00 of 54.97 mW) / 1.87% (0.86 of 45.95 mW)
   * - Standard-cell area (um2)
     - 1,148,876
     - 1,066,352
   * - Rule check
     - 0 violations
     - 0 violations

Insertion delays are on the sign-off parasitics. The ranges come from the skew check, and the mean from the sign-off timing. The IR drop fell with the load power (54.97 against 72.75 mW at the typical corner), and the clock group accounts for 17.38 mW of that fall. Hold in the slow corner fell from +0.251 to +0.180 ns on a different path and is not near its limit.

Left open at release 1.2:

- The route of nets of a cell moved by an antenna round's legalization (design review C8) has never acted, since no cell has moved in any run. The step that moves a routed antenna round's diodes clear of the supply links has not acted either, since no diode that such a round added sat near a link in signoff-20. Only the first round's trunk pin step has moved diodes, three of them in signoff-20.
- The fix of the stray congestion report rests on signoff-13 alone (``trunks.rst``).
- The five surviving mutants are explained in ``mutants.rst`` but not killed by a test.

Release 1.1 (runs signoff-14 and release-2)
-------------------------------------------

Release 1.1 is the build of commit 38f9576, which signoff-14 signed off. Its RTL and constraints are those of release 1.0. The flow adds the trunk stage after every set of antenna rounds, the stronger gap buffer of the ECO skew step, the route of nets of a cell that an antenna round moves, and the electrical step after the third ECO round (``skew.rst``, ``eco-electrical.rst``).

The release commit changes only documents and run records relative to 38f9576. At the release commit, ``git diff --stat 38f9576`` lists these files:

- ``README.md``
- ``doc/design_review.rst``
- ``doc/integration.rst``
- ``doc/plan.rst``
- ``runs/eco-electrical.rst``
- ``runs/final.png``
- ``runs/release.rst``
- ``runs/runs.rst``
- ``runs/signoff.csv``
- ``runs/skew.rst``
- ``runs/trunks.rst``

Of these, only ``runs/signoff.csv`` is read by the sign-off command, in the record check of a release run. It holds the 14 figures that signoff-14 recorded, and ``make signoff`` writes it again with ``--record``.

Clean run signoff-14
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at 38f9576, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 52 minutes and ended with exit 0::

    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.509 ns (flops alone 0.509 ns, ctl_clk 0.278 ns), fast 0.251 ns (flops alone 0.251 ns, ctl_clk 0.143 ns) against 0.6 ns on build/pnr/6_final.odb
    check-power: PASS idle 3.1047 mW is 4.3% of sustained load 72.7515 mW (limit 15%), standard cells at the typical corner, build/pnr/6_final.odb
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439 (chain 7 on ctl_clk), 7277 of 7277 scan flops, build/pnr/6_final.odb
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output, build/synth/fdmd.v

The trunk stage routed the two trunk nets that the first ECO round's antenna rounds left below Metal4 (``clknet_1_0_1__041769_`` and ``clknet_3_3_0__041769_``) again on Metal4 and Metal5. The electrical step resized ``fanout23290`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. No cell moved in any of the five antenna rounds. ``make views`` wrote the whole hand-off set, the standalone SDCs reproduced the mode SDCs' worst slack, and the abstract passed its reserved-track read-back. The DRC of this run included the kit's extra rules (862 rules, 0 violations).

Release run release-2
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fdmd.toml --release`` on the results of signoff-14, with its output in ``build/signoff/fdmd-release``, ended with exit 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that signoff-14 had recorded in ``runs/signoff.csv``, and passed. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, for the same reasons as in release-1. The command's notes name what it did not cover. The DRC ran 590 rules, without the kit's extra rules and without the density check, since the release has over 10,000 cells. The SRAMs are black boxes to DRC and LVS. Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, with 134 of 25,040 compare points resting on 20,000 random cycles. Five mutants survive (6, 7, 23, 90 and 99, ``mutants.rst``).

Against release 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-10)
     - Release 1.1 (signoff-14)
   * - Verdicts, clean run / release run
     - SIGNOFF PASS (29) / SIGNOFF PASS (30)
     - SIGNOFF PASS (29) / SIGNOFF PASS (30)
   * - Setup, func, slow / typical / fast (ns)
     - +0.270 / +1.722 / +2.543
     - +0.333 / +1.757 / +2.564
   * - Hold, func, slow / typical / fast (ns)
     - +0.248 / +0.134 / +0.068
     - +0.251 / +0.137 / +0.069
   * - Setup and hold, shift, slow / fast (ns)
     - +1.673 / +6.205 and +0.248 / +0.068
     - +1.783 / +6.235 and +0.251 / +0.069
   * - Skew, core_clk, slow / fast (ns, own check)
     - 0.554 / 0.259
     - 0.509 / 0.251
   * - Spread, ctl_clk, slow / fast (ns, own check)
     - 0.275 / not recorded
     - 0.278 / 0.143
   * - Insertion delay, core_clk, slow and fast (ns)
     - 3.984 to 4.538 and 1.811 to 2.069
     - 3.977 to 4.486 and 1.808 to 2.059
   * - Insertion delay, ctl_clk, slow and fast (ns)
     - 4.094 to 4.369 and 1.721 to 1.863
     - 4.093 to 4.371 and 1.721 to 1.863
   * - Mean insertion delay, core_clk / ctl_clk, slow and fast (ns)
     - not recorded
     - 4.195 / 4.220 and 1.905 / 1.778
   * - IR drop, VSS / VDD
     - 0.512% / 0.45%
     - 0.512% / 0.45%
   * - Idle power, typical / slow (standard cells)
     - 4.27% (3.10 of 72.76 mW) / 4.22% (2.53 of 60.01 mW)
     - 4.27% (3.10 of 72.75 mW) / 4.22% (2.53 of 60.00 mW)
   * - Standard-cell area (um2)
     - 1,148,936
     - 1,148,876
   * - Rule check
     - 0 violations
     - 0 violations

Insertion delays are on the sign-off parasitics. The ranges come from the skew check, and the mean from the sign-off timing, which release 1.0's records do not give.

Since release 1.0 the skew is within the 0.55 ns aim, and a trunk net that the antenna rounds leave below Metal4 is routed again on the trunk layers. Left open at release 1.1:

- The route of nets of a cell moved by an antenna round's legalization (design review C8) has never acted, since no cell has moved in any run.
- The fix of the stray congestion report rests on signoff-13 alone (``trunks.rst``).
- The five surviving mutants are explained in ``mutants.rst`` but not killed by a test.

Release 1.0 (runs signoff-10 and release-1)
-------------------------------------------


Release 1.0 is commit ece7527. Its flow, RTL and constraints are those of 1395510, which signoff-9 signed off, and it adds only the records of that run.

Clean run signoff-10
~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` from a fresh clone at ece7527, with an empty ``build/`` and an empty ``signoff/pending``, took 2 hours 36 minutes, partly beside another run. It ended with exit 0::

    SIGNOFF PASS fdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/pnr/6_final.odb
    check-skew: PASS core_clk spread slow 0.554 ns (flops alone 0.554 ns, ctl_clk 0.275 ns), fast 0.259 ns
    check-power: PASS idle 3.1041 mW is 4.3% of sustained load 72.7573 mW (limit 15%)
    check-scan: PASS 8 chains shift on their own clocks, lengths 977 976 977 977 977 976 978 439
    check-xprop: PASS 2000 core edges checked after both resets, 0 with an unknown control output

The run repeated signoff-9 exactly. Its ``6_final.def`` and the databases of the second and third ECO rounds equal signoff-9's byte for byte (so again no cell moved in their antenna rounds), every sign-off figure is the same, ``runs/signoff.csv`` came out unchanged, and so did the layout picture. ``make views`` wrote the whole hand-off set from this database. The global router again left a congestion report under a garbage name in the checkout's root (``_b055b348f1550000_p_odb__dbRow`` this time).

Release run release-1
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fdmd.toml --release --out build/signoff/fdmd-release`` in the same checkout, after ``make signoff``, took 22 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of signoff-10 and passed. Four checks had nothing to judge. ``frozen`` and ``rebuilt``, because the configuration freezes nothing and lists no committed view, ``levels``, because the block has no hardened partition, and ``faults``, because the configuration lists no planted fault. The command's notes say what it did not cover: the DRC ran without the kit's extra rules and without the density check, since the release has over 10,000 cells, the SRAMs are black boxes to DRC and LVS, and equivalence was proved with ``scan_en`` and ``test_mode`` at 0, with 134 of 25,040 compare points resting on 20,000 random cycles.

Figures
~~~~~~~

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
