Design review
=============

The plan was reviewed before design work by engineers who had no part in it and worked from the requirements and the plan only. A second set of cases came later from a reading of the plan and the requirements, and a few faults were found while the specification was written. Each row gives the failing case, its severity, the fix in the specification, and the bench run or flow step that covers it. The bench runs are named by their plusargs (``test=...``). Every bench run named here passes, and the crossings check passes on the placed database. The layout rows (R9 to R12) are checked so far on the placed and clock-tree databases only, since there is no routed database yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Real inputs make bin 64 - k the conjugate of bin k. With one carrier per bin, a line of 48 pixels on bins 1 to 48 repeats columns.
     - high
     - Two carriers per bin (in phase and quadrature), carriers 2 to 63 on bins 1 to 31, first carrier plus count at most 64.
     - ``test=workload`` (48 pixels on 24 bins, different I and Q amplitudes), ``test=registers`` (LINE_CFG rejection)
   * - R2
     - A table write waits for a non-pixel bin that never comes when the sample stream stops, and blocks the AXI4-Lite port.
     - high
     - Firmware takes the table in any cycle without a carrier read, including every cycle without a frame. The wait is at most 256 core cycles.
     - ``test=table`` (stream stopped, watchdog on BVALID), ``test=core_reset`` (table access in the first cycle after reset)
   * - R3
     - One-cycle core pulses are seen by the control domain on every line or on none, and a one-control-cycle command acts twice.
     - high
     - Crossings only as levels and toggles.
     - ``test=core_reset`` and ``test=ctl_reset`` at both release phases with exact counters
   * - R4
     - A control reset or a register write in mid-line changes the configuration under a line in progress.
     - high
     - Line configuration loaded at frame start and kept per tile. Control registers cleared synchronously.
     - ``test=ctl_reset``, ``test=config``
   * - R5
     - A registered ready arrives a cycle late, so words are sent twice or lost.
     - medium
     - Inputs reach flops through at most their handshake logic, and the tile stream leaves through a two-word skid buffer.
     - ``test=stalls`` (random ready stalls, exact word counts)
   * - R6
     - With binning, the line that closes an event was already added into a row.
     - medium
     - The opening and the closing lines belong to the event. The partial row is committed with its line count in the header.
     - ``test=binning`` (binning 2, events of odd length)
   * - R7
     - Binning wraps 16-bit colors, and the line energy needs 36 bits.
     - medium
     - Saturating 16-bit add, 36-bit energy and thresholds.
     - ``test=binning`` (binning 8 at full scale)
   * - R8
     - A 64-bit table entry written as two 32-bit writes is seen half-written by a carrier.
     - low
     - Staging register, one 64-bit write on the high word.
     - ``test=table`` (rewrite during acquisition)
   * - R9
     - A fixed Metal5 keep-out of 0.345 um leaves one signal track in four.
     - high
     - Keep-out by the kit's spacing for each shape's width.
     - Manufacturability rule check on the routed database
   * - R10
     - Reserved tracks half a pitch off the kit's Metal5 tracks.
     - high
     - Offset and pitch from the technology LEF.
     - Rule generator and rule check read the LEF
   * - R11
     - No rail phase can take a straight via stack with a wide keep-out.
     - medium
     - Pads keep the kit's spacing by width, Metal4 links where a stack cannot land.
     - signoff grid and ir
   * - R12
     - The floorplan needs a core at least 2,395 um wide, exactly the estimate.
     - medium
     - Floorplan written as rules and checked against the outline at RTL freeze.
     - Floorplan check in CI

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A new enable after a pause that drops 16 samples rotates bin k by 90 degrees times k, so stored reference phases go wrong.
     - high
     - A run starts only on a sample at ``cycle_count`` 0 to 3, so every run has the same phase. Phases are recalibrated after a core reset.
     - ``test=phase``
   * - S2
     - The control registers' synchronous clear comes from a reset that asserts asynchronously, so the core can sample a mixture.
     - high
     - ``ctl_clr_n`` and ``core_clr_n`` come from two-flop synchronizers without reset, synchronous in assertion and release.
     - ``test=ctl_reset``, crossings check
   * - S3
     - A disable after the sample stream has stopped never completes, since the line boundary never comes.
     - high
     - A stop (8 cycles without a sample) ends the run, the partial line is discarded, and the flush closes the open event.
     - ``test=stop``
   * - S4
     - At full rate every cycle reads the table, so a firmware access never gets the port.
     - high
     - Table reads only for pixel carriers, never in slot 0, so firmware gets at least 8 cycles a line.
     - ``test=table`` (access during full-rate acquisition)
   * - S5
     - Loading settings at every line start mixes pixel counts or binning inside one tile, and a 36-bit threshold can be seen half-written.
     - medium
     - A tile keeps its first line's configuration, and a line with another configuration closes it. Thresholds are committed as one 36-bit value.
     - ``test=config``, ``test=registers``
   * - S6
     - A core reset alone after an odd number of events shows a false event in the control domain.
     - medium
     - Core crossing flops cleared synchronously by ``core_clr_n``, and the control domain ignores core toggles while the core is in reset.
     - ``test=core_reset`` (odd and even event counts)

Found while writing the specification and by the bench
------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A delay-feedback FFT outputs a frame while the next one enters. When the stream stops after a complete line, that line never leaves the FFT.
     - high
     - The sample input feeds flush frames of zeros at the end of every run.
     - ``test=stop``, ``test=workload`` (last line of the run)
   * - W2
     - The carrier stage needs the line's carrier range before the previous line's end has been judged, so the line that opens an event and the next line can have different ranges.
     - medium
     - The configuration travels with each line, and a line whose configuration differs from its tile's closes the tile.
     - ``test=config``
   * - W3
     - The gated units' flops are cleared by an asynchronous reset, but with their root gates closed during reset a simulation that starts with the reset already low never clears them. From an all-zero start the first event left with number 1. Found by the bench.
     - medium
     - Every root gate is open while the core domain is in reset, which also lets the table's synchronous clear act.
     - Every bench run (signoff starts from zero), and the random and all-ones starts of gate simulation
   * - W4
     - The FFT took a frame's line flag from its first value. A stop in mid-line completes the frame with flush values, yet the frame stayed a line and was stored as an extra row. Found by the bench.
     - medium
     - A frame is a line only if all 256 of its values are flagged.
     - ``test=stop``
   * - W5
     - A reset pulse shorter than two control cycles can clear an odd toggle before the other domain has seen the reset, which reads as an event.
     - low
     - The interface requires each reset to be held for at least two ``ctl_clk`` cycles.
     - Stated in the interface. Not tested, since a shorter pulse is outside it.

Closure
-------

These faults were found in the routed database and its sign-off. Each is fixed in the flow. C8 and C9 are open in release 1.0, and the fixes of C8, C9 and C10 came after it. C11 to C13 came with the rebuilt clock tree of release 1.2, and C14 and C15 with the spare cells of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The global router holds trunk nets to Metal4 and Metal5 only where those layers have room, and the detailed router takes short jogs below them. The first routed database had 1,959 trunk shapes on Metal2 and Metal3.
     - high
     - Trunk nets routed alone on Metal4 and Metal5 before every other net, and trunk cells moved clear of the Metal4 supply links.
     - Rule check on the routed database, ``runs/trunks.rst``
   * - C2
     - The tile address and capture registers in CH0 are clocked through the tile gap and arrived 0.600 ns after the earliest register at the slow corner, on the target.
     - medium
     - Single-load repeaters taken out of late branches in the ECO.
     - Skew check, ``runs/skew.rst``
   * - C3
     - The flow timed both corners at nominal capacitance, while sign-off reads the slow corner with 12% more and the fast corner with 12% less, so the ECO's repairs fell short of sign-off's figures.
     - medium
     - The ECO and the final timing read the extraction scaled by corner.
     - Final timing against sign-off's, ``runs/runs.rst``
   * - C4
     - Slew at tile SRAM data inputs and capacitance at a few long nets exceeded their limits after the ECO, whose repair read global-route estimates.
     - medium
     - Slew and capacitance repaired on the extracted parasitics with a 15% margin, and at global route.
     - Sign-off ``electrical``
   * - C5
     - The ECO judged every net that it made on its global route. A hold cell on ``tile_tready`` cost 1.06 ns of setup at the slow corner after routing, and an SRAM enable 410 um from its driver kept a slew over the limit.
     - high
     - A second ECO round repairs the first round's extraction and routes only the nets that it changes. It buffers SRAM inputs within a third of their slew limit, uses the shortest delay cell for hold, checks setup again after hold, and repairs the scan enable tree with the enable free.
     - Sign-off ``slack`` and ``electrical``, ``runs/eco-routed.rst``
   * - C6
     - After the trunk pass, the full route ripped up trunk nets next to its own markers and routed them again with Metal2 and Metal3 (14 of 19 stray trunk nets in signoff-4's first ECO round). The clock ports on Metal2 kept the two port nets out of the trunk pass, and trunk buffers packed beside each other found no place clear of the Metal4 supply links.
     - high
     - Trunk wires are encoded as FIXED for the full route, the antenna rounds run in a session of their own with any unwired trunk net routed first, the clock ports are on Metal4, and a trunk cell may move up to three rows to clear its pins.
     - Rule check on the routed database, ``runs/trunks.rst``
   * - C7
     - ``repair_timing -hold`` times the block on its own placement estimate once it starts, so the second ECO round judged hold on estimated wires. CHN's ``B_ADDR[7]`` read -0.034 ns on the extraction and +0.097 ns after a hold repair that changed nothing, and signoff-7 failed hold at ``A_DIN[23]`` of T_B0. ``repair_design`` sizes by the estimate too, and left an SRAM output at 86.5 fF against 64 fF.
     - high
     - The routed rounds buffer outputs within 15% of their capacitance limit on the extracted wires, and repair hold on the extraction with a delay cell in front of each failing pin (margin 0.03 ns, 0.08 ns at SRAM inputs). A third round repairs what the second round's route shows.
     - Sign-off ``slack`` and ``electrical``, ``runs/eco-hold.rst``
   * - C8
     - The legalization after an antenna repair in the second or third ECO round can move a cell that is already routed, and the incremental detailed route does not mend its wire. In signoff-8 the diode ``ANTENNA_98`` moved two rows and left ``net9091`` open.
     - high
     - Each antenna round records the place of every cell before its repair, and every net of a cell that the legalization moved loses its wire and is routed again. Locking every placed cell instead stopped the legalizer (``DPL-0033``), since a new diode sat in the padding of a scan flop.
     - Sign-off ``routing`` and ``lvs``, ``runs/eco-hold.rst``. No cell moved in signoff-9 to signoff-23. Forced trial t1 made the step act: 28 cells moved, 59 nets routed again, 0 violations (``runs/eco-steps-trial.rst``).
   * - C9
     - The antenna rounds of an ECO round mark the trunk wires as plain routed wires, so that a trunk net that takes a diode can be routed to it. Their detailed route then rips up trunk nets beside its markers and routes them again on Metal2 and Metal3. In signoff-11 two clock nets of the ``captured`` tree got 5 such shapes.
     - medium
     - After every set of antenna rounds, a stage in a session of its own, with pin access computed afresh as in the trunk pass, routes any trunk net with wire below Metal4 again on Metal4 and Metal5 alone. In the same session as the antenna rounds one of the two nets kept two Metal2 wires.
     - Rule check on the routed database, ``runs/skew.rst``. In signoff-13 the stage routed both nets of signoff-11 again, and the rule check read 0.
   * - C10
     - The third ECO round judges the nets that it makes on their placement estimate, and no round reads their route. In signoff-12 and signoff-13 its fanout buffer ``fanout23290`` (``sg13g2_buf_1``) of the scan enable tree drove 2,100 um of wire round the tile SRAMs, 422 fF against 300 fF, and its loads saw 2.67 ns of slew against 2.51 ns.
     - high
     - A last ECO step gives every driver over a slew or capacitance limit on the extraction of the third round's route the smallest stronger cell of its family that brings its net within 85% of every limit, and routes the two nets of each resized cell again. It makes no net.
     - Sign-off ``electrical``, ``runs/eco-electrical.rst``. Signoff-14 passed it.
   * - C11
     - The rebuilt tree's ``ctl_clk`` root chain runs through the crowded root cluster. In signoff-15 its routed mean register arrival came out 0.167 ns later than ``core_clk``'s on the first extraction (2.996 against 2.830 ns at the slow corner), on the 3.0 ns insertion delay goal, while the tree stage had matched them within 0.01 ns.
     - high
     - The first ECO round trims the chain on its extraction until the two means are within half a stage.
     - Sign-off ``clock_latency_ns`` goal and ``slack``, ``runs/clock-tree.rst``
   * - C12
     - The rebuilt tree left about 320 tile capture registers under the stacks 0.2 ns later against the rest once routed than on the tree's estimate, with no short repeater on their path for the first ECO round to take out. Signoff-15 read a core spread of 0.740 ns after that round.
     - high
     - The first ECO round then delays every clock cluster with a pin more than 0.53 ns before the latest by the fewest buffers in front of its sinks that close the gap. Moving whole branches instead raised the mean arrival by 0.15 ns.
     - Skew check, ``runs/clock-tree.rst``
   * - C13
     - C12's buffers can take every register of a leaf net, which then becomes a trunk net with the antenna diodes of its leaf route still on it. In signoff-18 two such diodes sat under an upright Metal4 VSS link, and every route of that net on the trunk layers shorted its via stack to the link (4 markers through 55 iterations).
     - high
     - The trunk pin step moves diodes on trunk nets clear of the links like the trunk cells, and every routed antenna round runs it on the diodes that it adds.
     - Trial f1, signoff-19 and signoff-20 (``runs/clock-tree.rst``); forced trial t1 for the diodes of a routed round, two of which it moved (``runs/eco-steps-trial.rst``)

   * - C14
     - The spares are fixed cells, and the trunk pin step, which moves trunk cells along their rows and holds them fixed through the legalization, avoided other trunk cells and macros but not the spares. In signoff-21 six moved trunk cells landed on spares, and the legalizer stopped (DPL-0033).
     - high
     - The step counts every other fixed cell as occupied, with its padding.
     - signoff-23 passed the stage (``runs/spares.rst``)
   * - C15
     - No stage judged clock pin slew at the typical corner, where sign-off holds it to 150 ps. In signoff-23 a leaf net of the free core clock ran 1.1 mm from an ``sg13g2_buf_8`` to two registers, which read 172 ps.
     - high
     - The last ECO round judges every register clock pin at the typical corner. A clock driver with a pin over 140 ps gets a stronger buffer, and where its strongest cell is not enough, the pins get a buffer of their own at their centre.
     - Trial slew-1 on signoff-32's database (134.5 ps by our own read, ``runs/clock-pin-slew.rst``); signoff-34 clocks check (136.75 ps)

Clock tree rebuild
------------------

The rebuilt clock tree (Cauca-FDMD specification, Clock tree) was reviewed by one engineer who had no part in it and worked from the requirements, the specification and the kit's Liberty and layer RC, with hand calculations and no tool run. The cases were the trunk rule, the skew target at both corners, the crossings between ``core_clk`` and ``ctl_clk``, the SRAM clock lead and its hold, scan shift on the same tree, idle power and cell sizing. The trunk rule, fanout, maximum capacitance, cross-domain setup and the idle set of clocks worked through without a fault.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K1
     - The chains are cut on the tree's placement estimate. With the kit's default clock wire (2.49 ohm/um) a 1.5 mm first trunk estimates at 0.55 ns and routes at 0.15 ns on Metal4, so subtrees matched by chains would come out about 0.5 ns apart after routing and the skew near 0.9 ns.
     - high
     - The tree is built, balanced and timed with the Metal4 and Metal5 RC on every clock net (``set_wire_rc -clock``), which the flow already did and the specification now states. The first ECO round takes repeaters out of branches that the extraction shows late.
     - Trial e9 at global route: spread 0.519 ns slow against 0.455 ns on the tree database (``runs/clock-tree.rst``); sign-off run of release 1.2 for the extraction
   * - K2
     - With 5% OCV on an insertion of 1.93 ns the late derate alone adds 0.10 ns, so a spread of 0.52 ns becomes 0.62 ns if skew is measured with derate.
     - low
     - None. Skew is the spread of propagated arrivals as the skew check measures it, and OCV acts in every timing check on each path's own clock and data delays.
     - Skew check and sign-off ``slack`` of release 1.2
   * - K3
     - The specification gave about 0.1 ns a repeater. The Liberty gives 0.18 to 0.21 ns for ``sg13g2_buf_8`` on 80 to 115 fF at the slow corner, so the stage count and the insertion were understated. Repeaters 1.0 mm apart with ``sg13g2_buf_16`` would cost 0.33 ns/mm against 0.62 ns/mm.
     - medium
     - The figure is corrected to the 0.11 to 0.14 ns a stage read off the trial trees. Longer spacing was tried: 400 um cut the mean insertion by 0.08 ns but left setup 0.34 ns short at global route, so the spacing stays at 300 um. A ``sg13g2_buf_16`` trunk level was not tried, since it is what the release 1.1 tree spent its clock power on.
     - Trials e8, e9 and e11 (``runs/clock-tree.rst``)
   * - K4
     - The first trunk after a root gate runs up to 1.5 mm and reaches a slew of about 0.36 ns at its far end. Its wire delay does not scale between corners, so a subtree matched at the slow corner arrives 0.13 to 0.14 ns early at the fast one.
     - medium
     - None in the tree. The fast-corner spread is judged on its own against the same 0.6 ns target, and it was 0.261 ns at global route in trial e9. Clock slew is judged by sign-off ``electrical``.
     - Trial e9 at global route, skew check and sign-off ``electrical`` of release 1.2
   * - K5
     - The clock tree section limited the SRAM lead to 0.30 ns and the sizes section to 0.35 ns. With 0.13 ns a chain stage, an aim of 0.15 ns lands anywhere from 0.08 to 0.22 ns, and the 0.45 ns limit to the latest register can be passed by half a stage.
     - low
     - One limit, 0.30 ns, in both sections, with the stage size and the resulting range stated. A lead past either limit is taken back by the SRAM lead step, which taps the pin higher up its chain.
     - Tree reports of release 1.2 (``4_cts_summary.rpt``, SRAM pins against the mean)

Spare cells
-----------

The Spare cells section of the specification was reviewed by one engineer who had no part in it and worked from the requirements, the specification, the kit's LEF and Liberty and the release 1.2 netlist and reports, with no tool run. The cluster contents, the padding of the spare flops and ``sg13g2_a22oi_1``, the flop's hold and reset behaviour with D wired to Q, the size ceiling, the outline and the reserved Metal5 rule worked through without a fault. The rows below are those that the first draft failed, with the fix in the specification as built.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - The draft made a flop with enable from a spare ``sg13g2_sdfrbpq_1`` by using SCE as the enable and SCD as the data. A fix that then puts the flop on a chain needs both pins for scan, so the flop could only stay unscanned and full scan would be lost.
     - high
     - The enable goes in front of D through a ``sg13g2_mux2_1``, one for each spare flop, and SCE and SCD stay for the chain. A fix that uses a spare flop puts it on the nearest chain of its clock in the same metal change.
     - Mix in the flow's settings; scan check with its bad input ``clocked-spare``
   * - S2
     - The requirements ask that every cell serves the function, and the spares are never used by it.
     - high
     - None in the plan. The spares serve the function's repair, since they are the only way to change it after tape-out without new base layers. They are not counted in the size figure, which the sign-off command reads from the synthesized netlist, and the README and the integration notes give their count and area.
     - Sign-off ``size`` (synthesized netlist); placement log
   * - S3
     - In CH0 the logic hugs the pin edges of the tile macros, so a bin there may hold no cell 25 um from an SRAM, and the draft's anchor (a cell) would be undefined or sit in the pin channel. The tile address and data registers would then be more than one pitch from every cluster.
     - medium
     - The anchor is the centre of mass or the nearest point to it on a 10 um grid where the whole cluster keeps the clearance, not a cell. Any cell still over one pitch from every cluster gets a cluster, and the stage fails if none fits within one pitch.
     - Placement stage (clusters in CH0 on its centre line)
   * - S4
     - The floorplan leaves about 2,900 um2 below 52%, and 56 clusters add about 19,800 um2, so the utilization reads 53.3% once placed.
     - medium
     - None. The 52% applies to the floorplanned netlist, counted before placement adds buffers, ties and spares, and the floorplan check reads that figure. The placement stage reports the utilization with and without the spares.
     - Floorplan check; placement log
   * - S5
     - Nothing shows that a fix leaves the base layers as released, while the flow's repairs add buffers, delay cells and diodes.
     - medium
     - The metal-only stage adds, removes and moves no cell and checks that itself, and a comparison of every layer outside the metal stack between two GDS files stands beside it.
     - Base-layer check with its bad inputs (``check-base-layers-bad``); the metal-only trial
   * - S6
     - A spare input allows about 240 um of unjoined minimum-width wire at the kit's ratio of 200, which is one leg to a cluster, and a metal-only fix cannot add a diode.
     - medium
     - None in the cluster. The metal-only stage repairs an antenna on a changed net by a layer jump.
     - Metal-only trial (antenna result in its record)
   * - S7
     - One leg of 250 um costs 0.3 to 0.5 ns at the slow corner, so a fix on a tight path will not close.
     - medium
     - Stated as a limit: a fix on a path with less than about 1 ns of slack, or one that needs more than a few clusters, is a base-layer change. Dense bins get two clusters.
     - Specification, Spare cells
   * - S8
     - The draft claimed to follow the netlist but had one XNOR2 against 5,677 in the netlist, no NAND3, and no statement of what one cluster can do.
     - low
     - A second ``sg13g2_xnor2_1`` and a ``sg13g2_nand3_1`` were added, and the capacity of a cluster is stated.
     - Specification, Spare cells
   * - S9
     - The high tie drove the kit's limit of eight inputs, so a fix that needs a constant 1 would overload it.
     - low
     - Every tie drives at most seven inputs, which leaves one load of either level in every cluster.
     - Sign-off ``electrical`` (fanout); spare table in the views
   * - S10
     - The sources of clock, reset and scan enable for a spare flop that a fix uses are not named, and many leaf nets are already at eight loads.
     - low
     - None in the plan. A fix picks nets with free fanout near its cluster, and the metal-only stage times the result and checks slew, capacitance and fanout.
     - Metal-only trial
   * - S11
     - The draft marked the spare flops dont_touch only after the tree, because the tree builder was said to stop on such a flop, which left them unprotected through placement and the tree.
     - low
     - Every spare is marked when its cluster is made. A trial built the tree on the placed database with all 112 spare flops marked dont_touch, and it finished without an error, since their clock pins are on tie nets.
     - Trial on the placed database (``runs/spares.rst``)
   * - S12
     - The draft laid a cluster's rows from its anchor in one direction, so a cluster near a macro could reach into its pin channel, and a cluster at the clock root would take the sites that trunk cells move to.
     - low
     - The rows are centred on the anchor, the clearance holds for the whole cluster, and clusters keep 50 um from the root clock gates.
     - Placement stage; picture of the clusters in ``runs/spares.rst``

Run end interrupt
-----------------

The ``RUN_END`` interrupt of release 1.4 (bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``) was reviewed by one engineer who had no part in it and worked from the requirements, the specification and the RTL change, with short simulations of their own. There were two rounds. The first was on a first design that sampled ``RUNNING`` as a level on ``ctl_clk`` and gave rows E1 to E4. The second was on the toggle design as built and gave rows G1 to G6. The register behaviour (bits 31:4, reset values, a set and a clear of bit 3 in one cycle, an enable written at the set edge), a ``STATUS`` read of ``RUNNING`` low followed by an ``IRQ_STATUS`` read, ``ACQ_EN`` set again during the flush, a stopped and resumed stream, both reset release phases, the shortest core reset, ``test_mode`` and the flops that the other domain reads were worked through in the second round without a fault.

In release 1.4.1 ``test=run_end``, the changed cases and the check bench's RUN_END rule named below were patches of the change on a copy of release 1.3's tree. Release 2.0 has them in ``tb/`` and ``tests/cases/``, and ``signoff/fdmd.toml`` runs them.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - With ``RUNNING`` sampled as a level on ``ctl_clk``, a run end is lost when its copy is low for one core cycle between two ``ctl_clk`` edges, as when ``ACQ_EN`` is set again during the flush and the next start comes in the cycle after it ends.
     - medium
     - The run end crosses as a toggle like the other core events. ``run_toggle`` on ``core_clk`` flips at the edge after a flush end, and the control domain compares it with its copy ``run_seen``.
     - ``test=run_end`` (two single-cycle lows of ``RUNNING``, one between and one across ``ctl_clk`` edges), check bench RUN_END rule
   * - E2
     - A short ``ctl_rst_n`` followed at once by a new enable does not end the run, since the core judges a disable only at a frame end, while the specification said the run ends at the next line end.
     - low
     - The run ends at the first frame end at which the core sees ``ACQ_EN`` at 0, and goes on if ``ACQ_EN`` is set again before then.
     - ``test=ctl_reset``, ``test=run_end`` (control reset in a run)
   * - E3
     - In the first design a fall of ``RUNNING`` caused by a core reset set ``RUN_END`` when the reset reached ``running`` more than about one core period after ``core_rst_n_sync``, because the mask relied on ``core_clr_n`` being low already.
     - low
     - The toggle flips only on ``run_done``, the flush end registered in a flop that ``core_rst_n_sync`` clears.
     - As G2
   * - E4
     - The collision rows and reset cases could not be checked at the ports, since neither the edge at which a register write takes effect, nor the first edge after ``ctl_rst_n``, nor the latency of ``RUN_END`` was given.
     - low
     - A register write (0x000 to 0x030) takes effect at the ``ctl_clk`` edge at which ``axil_bvalid`` rises, and the specification gives the edge of ``RUN_END`` from the fall of ``RUNNING``.
     - ``test=run_end`` (bit 3 cleared at its set edge, eight rounds), ``test=registers``
   * - G1
     - ``core_rst_n`` asserting in the core cycle after a normal fall of ``RUNNING`` at edge E drops the run end, while a ``STATUS`` read at E+2 can already show ``RUNNING`` 0 and ``CORE_RESET`` 0. The specification promised every run end while both domains are out of reset.
     - medium
     - The specification states that a core reset asserting before E+1 drops the run end, and limits both guarantees to runs whose ``core_rst_n_sync`` stays high through E+1.
     - Check bench RUN_END rule (``core_rst_n_sync`` high before the edge at which the copy of ``RUNNING`` falls)
   * - G2
     - The reset term masks a fall of ``RUNNING`` caused by a core reset only if ``core_rst_n_sync`` reaches its gate before the reset of ``running`` acts, and reset assertion is not timed. An assertion in the setup window of E+1 can leave ``run_toggle`` metastable, and it reaches ``IRQ_STATUS`` bit 3, ``ctl_irq`` and ``run_seen`` with no register between.
     - medium
     - Since release 2.0 the toggle no longer reads ``RUNNING`` and the reset. It flips on ``run_done``, a flop that registers the flush end and is cleared by ``core_rst_n_sync``. A reset assertion only clears flops, so the flush end rises only by a clock edge. A value that the flop might catch from the flush-end logic at the edge after an assertion is cleared by the same reset before ``run_toggle`` samples it, because the reset tree reaches every core flop within a core period (the recovery checks of sign-off). The guarantee therefore holds by construction, whatever the order of the reset tree. The metastability at an assertion close to a genuine run end is that of every flop at a reset assertion and is not fixed. The specification leaves the outcome of a run end within one core cycle of a core reset assertion free.
     - Check bench RUN_END rule in ``test=core_reset`` and ``test=run_end``, which run the RTL without reset tree delays, and the recovery slack of sign-off on the release 2.0 layout (signoff-34: +2.976 ns from ``u_core_rst.stage2_reg`` at the slow corner, so the reset tree settles well within a period)
   * - G3
     - A ``STATUS`` read in the first one or two core cycles after ``core_rst_n`` asserts can show ``RUNNING`` 0 with ``CORE_RESET`` 0, because the copy of ``RUNNING`` falls one core edge after the assertion and ``core_clr_n`` two, and no ``RUN_END`` follows. ``STATUS`` behaves so in release 1.3 too.
     - low
     - Stated in the specification.
     - No test of its own
   * - G4
     - The interface row for ``ctl_rst_n`` alone during a run said ``RUN_END`` is set if the flush ends after the reset is released, but ``IRQ_STATUS`` leaves reset only when ``ctl_rst_n_sync`` rises, at the second ``ctl_clk`` edge after ``ctl_rst_n`` rises.
     - low
     - The row is given in terms of ``ctl_rst_n_sync``.
     - Check bench RUN_END rule, which takes the reset of ``IRQ_STATUS`` from ``ctl_rst_n_sync``. No case ends a flush near the release.
   * - G5
     - The rule that a register write takes effect at the edge at which ``axil_bvalid`` rises is false for a table high word, which changes the entry before its response.
     - low
     - The rule is limited to 0x000 to 0x030, and a table write takes effect in the core before its response.
     - No test of its own
   * - G6
     - That a run goes on if ``ACQ_EN`` is set again before the frame end could not be checked, since no edge rule was given.
     - low
     - The specification gives the rule once, in Acquisition. A write that takes effect at ``ctl_clk`` edge C counts for every sample registered at core edge C+2 or later, and the start or flush follows one core edge after the sample.
     - No test at the edge

Speed grade review
------------------

The plan of release 2.0 (specification, Speed grade) was reviewed, before the trial's results were read, by one reviewer who had no part in it and worked from the requirements and the plan only, with the kit's Liberty files for cell and SRAM figures. It reported seven faults. The plan was fixed as listed, and no target was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stage budget of 6.8 ns left out skew and clock OCV. A stage of 6.5 ns whose capture register arrives 0.53 ns before its launch register, with 0.1 ns of OCV on the unshared clock paths, misses 8.0 ns by 0.29 ns after the tree, though it meets it with the ideal clocks of the placed trial.
     - high
     - The plan gives the budget with skew and OCV (6.2 ns for registers that far apart in the tree) and says that the trial judges placement with ideal clocks, and the routed database decides closure.
     - Setup at the slow corner after the clock tree (-0.048 ns in speed-1, +0.017 ns in signoff-28), at global route (-0.136 ns in speed-1) and in sign-off on the routed database (+0.162 ns in signoff-28b, ``slack`` passing) (``runs/speed-grade.rst``)
   * - S2
     - The window of four cycles cannot hold if the energy is squared, summed, compared and only then turned into the event state, row pointer and addresses, one stage each, since that chain is seven stages long.
     - high
     - The plan gives the chain of the RTL. The energy is kept as its distance to each threshold from the line start, so the line end reads two sign bits, and the state and row pointer are registered at the edge after the decision, the addresses one edge later.
     - ``test=workload``, ``test=binning`` and ``test=config`` (tile words checked against the model). No assertion counts the cycles from the last color to the address registers, and no case combines stream select 3, first carrier 16 and 48 pixels with an event that closes on the next line.
   * - S3
     - The port table gave ``scan_en`` and ``test_mode`` 3.44 ns in ``func``. ``scan_en`` also drives the test enables of the root gates, whose clocks are early, and ``test_mode`` the reset bypass of every flop, so both paths would miss by up to 0.3 ns.
     - medium
     - Both ports are held at 0 by case analysis in ``func``, as the constraints already did. The table now says so, and both are timed in ``shift`` at 50 ns.
     - ``constraints/fdmd_func.sdc`` (case analysis), sign-off ``sdc`` and ``exceptions`` checks, ``shift`` setup and hold
   * - S4
     - The interface description still gave 117.5 MHz and 58.75 MHz, so a bench written from it would give activity 6% low for power and IR drop.
     - medium
     - The interface description gives 125 MHz (8.0 ns) and 62.5 MHz (16.0 ns).
     - design.json gives the bench 8.0 ns, and the sign-off bench, power and IR runs use it
   * - S5
     - About 5,080 um2 (80 scan flops) is left at 52%. Two extra stages on the 42-bit boundary between the FFT and the carrier stage would reach 52.006%, and ``CHAN_WIDTH`` is already at 14.
     - medium
     - The plan states the headroom and that a larger fix must restructure logic within its stages. The trial needed no register.
     - Floorplan check in CI (utilization of the synthesized netlist at most 52%)
   * - S6
     - The latency freedom named the tile write path, but the SRAM select rules fix its write edge, and the check bench would fail on an added stage.
     - low
     - The tile write path is taken out of the list.
     - Check bench SRAM select rules
   * - S7
     - IR drop and power were not derived at 125 MHz, though the dynamic current rises by 1.064 on a frozen grid.
     - low
     - The plan gives release 1.4.1's drop (0.204% on VSS) and about 0.22% expected.
     - Sign-off ``ir`` and ``power`` with the bench's activity at 8.0 ns: 0.214% on VDD in signoff-28b. The project's power check ran the bench at 8.51 ns until 40e2b19, which this row did not catch.
