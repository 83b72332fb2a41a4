Global route through the tile gap after the registered run end
==============================================================

The registered run end (ebc05ae) adds one flop and takes one gate out of ``fdmd_csr``, and the netlist that it gives places differently. Its first clean run, signoff-29 (``make signoff THREADS=8`` from a fresh clone of 511a0a7), placed with +0.065 ns of setup and stopped at the route stage's own gate::

    Error: route.tcl, 83 route: worst setup slack -3.364 ns at global route, see build/pnr/reports/5_1_global_timing.rpt

    corner   clock       pins   mean_ns   reg_min   reg_max   skew_ns sram_skew
    slow     core_clk    6853     2.972     2.665     3.775     1.110     1.110

Cause
-----

The worst path ended in ``u_tile.ram_addr[2][4]_reg/D``, whose driver ``_090084_`` (``sg13g2_o21ai_1``) sat in CH0 at (1402, 374) um and the register in the gap at (1778, 626) um. The guide file written before repair routed that net straight up the gap. After the repair its incremental route took it west round the T_A stack and back east through the 20 um slot between the stacked rows, 2,203 um of guides and 0.361 pF, with a slew of 5.4 ns. The latest clock pins were four tile registers in the gap at CH0 height (``u_tile.ram_read[1]``, ``ram_read[2]``, ``ram_we[2]``, ``ram_en[2]``), fed from an ``sg13g2_buf_8`` in CH1 at (1341, 807) um. The gap step of the tree stage did not move them, since a path along CH1 and down the gap was clear of the stacks, and their leaf wire ran about 1 mm and later round the stacks.

We counted, in the guide files, the nets that cross y = 500 um (beside T_A1 and T_B1) in the gap on Metal2 and Metal4:

.. list-table::
   :header-rows: 1

   * - Placement
     - Metal2 in the gap
     - Metal4 in the gap
     - Cells beside T_A1 / T_A2 in the gap (um2)
   * - release 2.0, 047cc9c tree again (gap-ref)
     - 272
     - 375
     - 23,368 / 9,856
   * - signoff-29
     - 285
     - 374
     - 24,044 / 14,793

Metal4 was at the same ceiling in both placements, and of the 544 crossing nets of signoff-29, 260 began and ended beside the stacked rows. That band holds the hub of the tile assembly (``write_data``, ``rd_data``, ``color_hold`` and the merge logic, which serve all six tile SRAMs), so its vertical wires are inherent. With 65% of Metal2 held back by the route stage, every net that the repair touched came back to a full gap, and the clock trunks, which may use Metal4 alone, went round the stacks. The 047cc9c tree on its own placement (gap-ref) read -0.181 ns after repair with a 0.606 ns spread, so release 2.0 had closed with no margin here.

Attempts
--------

All were run on signoff-29's placement and judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup before / after repair (ns)
     - ``core_clk`` spread (ns)
     - Result
   * - gap-0
     - ``-critical_nets_percentage 10`` on the global route
     - -1.506 / -3.364
     - 1.110
     - no change at all
   * - gap-1
     - clock pins in the gap whose driver sits across a stack get a gap buffer (4 threads)
     - -0.855 / -0.552
     - 1.073
     - a gap buffer between loads in CH0 and beside the stacks ran its leaf 3.1 mm
   * - gap-2
     - gap-1 and a second repair after the incremental routes
     - -0.855 / -0.011
     - 1.073
     - the data detours are buffered, the clock is not
   * - gap-3
     - a region adjustment of 0.40 on Metal2 in the gap
     - -12.239 / not reached
     - 0.884
     - the region adjustment takes capacity away, stopped
   * - signoff-30
     - a soft placement blockage over the gap beside the stacked rows, clean run of 0b723ba
     - stopped in the tree stage
     -
     - the ``ctl_clk`` root balance lost its net (RSZ-3001), fixed in 5e82398
   * - signoff-31
     - the same, clean run of 5e82398
     - GRT-0116
     - 0.493 at the tree
     - the band emptied (42 um2 left), the tile logic moved into the channels and the route ended congested over the T_B stack
   * - gap-5
     - the blockage with ``-max_density 25`` (4 threads)
     - placement -1.723
     -
     - the density is not honoured, the band is empty as before
   * - gap-4
     - gap-2 with one gap buffer per side of the stacked rows
     - -2.762 / -0.049
     - 0.791
     - trunks from CH1 to the CH0 gap buffers ran 2.9 mm round the stacks
   * - gap-6
     - global Metal2 at 0.45 with region adjustments of 0.36 outside the gap
     - GRT-0116
     -
     - the router reported 19.8 M tracks of Metal2 and ended congested
   * - gap-7
     - gap-4 with Metal2 held back 45% everywhere
     - -0.758 / +0.007 (-0.469 after the first repair)
     - 0.617 / 0.610
     - Metal4 demand 76,551 down to 49,749, total wire demand 453,873 down to 440,983

The committed flow (e536983) is gap-7: the down-gap rule with a gap buffer per side, the second repair, Metal2 at 0.45 and no blockage. Its clean run, signoff-32, gave the same global route (+0.007 ns, 0.610 ns), then routed the trunks alone with 0 violations and every other net with 0 violations after the optimization rounds, and reached GDS with +0.230 ns setup and +0.046 ns hold at sign-off and a 0.531 ns core spread (own check). Its one sign-off miss is a clock pin slew, which ``mixed-clock-nets.rst`` explains.

Not tried: placing the per-macro registers along the SRAM pin edges by script, which would move the hub out of the gap, and a region-specific adjustment that raises capacity, which the router does not offer.
