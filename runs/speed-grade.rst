Speed grade of release 2.0: trial and first flow at 8.0 ns
=========================================================

Release 2.0 closes the block at 8.0 ns (125 MHz) with release 1.4.1's outline, pins, macro places and function. The run-end change was first folded into ``rtl/`` (commit ad1aa8f), so the trial is made on release 1.4.1's RTL as one tree, and the constraints then moved to 8.0 ns and 16.0 ns (0674f8d).

Trial at placement (speed-1)
----------------------------

Run speed-1 is ``make place THREADS=8`` of 0674f8d in a fresh build folder, followed by ``runs/trial_paths.tcl`` on its placed database. That script reads the database at the slow corner with placement parasitics and ideal clocks, the functional SDC (5% derates, 0.26 ns setup uncertainty) and the scan flops and clock gates of the placed netlist, and groups every endpoint within 1 ns of failing by the interface or unit at each end of its worst path.

Synthesis gave 49,325 cells without buffers and ties (49,471 for release 1.3's RTL), and the floorplan reported a start utilization of 51.88%::

    floorplan: cells 949149 um2, macros 1243849 um2, core 2600.64 x 1625.40 um, utilization 51.88%, aspect 1.600
    place: worst setup slack 0.061 ns, worst hold slack -0.700 ns, utilization 53.3%, 52.8% without the 1550 spares (21936 um2)

Grouped paths (``paths_by_group.txt``)::

    start -> end                                 endpoints   worst_ns  worst path
    port tile -> u_readout                             12      0.061  tile_tready -> u_readout.outstanding[2]_reg/D
    u_carrier -> u_tile                                20      0.193  u_carrier.start_delay[17]_reg/Q -> u_tile.last_row_lines[2]_reg/D
    u_fft -> u_fft                                     14      0.525  u_fft.u_stage2_rotator.sum[8]_reg/Q -> u_fft.u_stage2_rotator.k1_middle[21]_reg/D
    u_tile -> u_tile                                  384      0.593  u_tile.u_tb2.u_macro/A_DOUT[8] -> u_tile.captured[5][8]_reg/D
    u_carrier -> u_carrier                             18      0.602  u_carrier.entry_phase[1]_reg/Q -> u_carrier.mult_sin[9]_reg/D
    u_csr -> u_tile                                     4      0.625  u_csr.close_threshold[0]_reg/Q -> u_tile.close_distance[35]_reg/D
    u_readout -> u_tile                                 1      0.857  u_readout.rd_pixel[3]_reg/Q -> u_tile.ram_addr[1][4]_reg/D
    port tile -> gate of u_readout                      1      0.884  tile_tready -> _092559_/GATE
    u_chan -> u_chan                                    1      0.926  u_chan.tap0_2[3]_reg/Q -> u_chan.low0_3[19]_reg/D
    u_carrier -> gate of u_tile                         1      0.984  u_carrier.start_delay[17]_reg/Q -> _092540_/GATE

Only 457 endpoints lie within 1 ns of failing, and none fails. The tightest are the tile stream's ready into the readout's word counters and its gate, the line-end decision of the tile assembly (the carrier's line-start delay line into the row and line counters, and the event decision into the tile state's clock gate), the second rotator's pre-add, the tile SRAM read data into the capture flops (which the SRAM clocks' lead adds to after the tree), the carrier's sine lookup into its multiplier input, and the threshold crossing from ``ctl_clk``, whose line-start load negates a 36-bit threshold. The sample bus, the AXI4-Lite port and the tile stream outputs are not among them.

.. list-table::
   :header-rows: 1

   * - Placed database, slow corner
     - 8.51 ns (signoff-27, release 1.4.1's build)
     - 8.0 ns (speed-1)
   * - Worst setup slack
     - +0.508 ns
     - +0.061 ns
   * - Start utilization
     - 51.93%
     - 51.88%
   * - Spare clusters, cells
     - 56, 1,400
     - 62, 1,550

Placed timing at the slow corner is above the trial's bar of -0.4 ns (5% of the period) and above 0, so no RTL change was made and the RTL is frozen as release 1.4.1's (specification, Speed grade). The spare clusters follow the placement by rule (a cluster for every 250 um bin with 150 cells, two for 2,000), and the logic spreads differently at 8.0 ns, so 62 clusters are made where release 1.4.1 had 56. The rule and the cluster's mix are unchanged.
