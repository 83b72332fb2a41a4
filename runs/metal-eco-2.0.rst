Metal-only trial on release 2.0 (metal-2.0)
===========================================

We ran the metal-only stage once on a routed database of release 2.0 with the trial change ``eco/drop-saturate``, as on release 1.3. The trial is not released, and the interface description still says that ``DROP_COUNT`` wraps.

The change is the same as before: ``DROP_COUNT`` holds at all ones, by one cut and three spare gates. Only the netlist names moved. In the netlist without memory widening the counter's clock gate is ``_092700_`` (enable ``u_csr.drop_new``), and its incrementer forms ``_025506_``, the NAND of bit 30 and the carry into it. ``eco/drop-saturate/rtl.patch`` still applies to ``rtl/fdmd_csr.sv`` with ``--fuzz=0``, 19 lines further down.

The input was signoff-28b's final database and GDS (``make metal-eco ECO=eco/drop-saturate ECO_ODB=... ECO_GDS=... THREADS=4`` from a clone of e9527dc, about 10 minutes). signoff-28b differs from the release database of signoff-28c only in the nets of the last ECO round's split buffer. From the log::

    eco: free spares by cell function: sdfrbpq 118, nand3 59, nor2 118, nand2 118, mux2 118, inv 118, xnor2 118, xor2 59, a22oi 59, o21ai 59, a21oi 59, buf 59; 0 spares in use before this change
    eco: hold_n       o21ai    spare_c27_o21ai_1_0          sg13g2_o21ai_1        1391.04    1572.48     237.1
    eco: top_n        inv      spare_c27_inv_2_0            sg13g2_inv_2          1404.96    1572.48     152.0
    eco: enable       inv      spare_c27_inv_2_1            sg13g2_inv_2          1371.36    1572.48     228.2
    eco: 8 nets changed (3 new), 5 of them lose their wire: u_csr.drop_new spare_c27_low_4 eco_drop_top_n _025506_ eco_drop_hold_n spare_c27_high_0 u_csr.drop_count\[31\] eco_drop_enable
    eco: 0 routing violations
    eco: antenna round 0, 0 changed or rerouted nets break a rule:
    eco: 237327 cells, each with the master, location and orientation of the input
    eco: 0 other nets were rerouted by the router around the change
    check-rules: PASS 0 violations (trunk 0, padding 0, reserved tracks 0) on routed build/eco/drop-saturate/6_final.odb
    PASS base-layers: 9 layers equal in /var/cache/fdmd-clean21b/pnr/6_final.gds and build/eco/drop-saturate/6_final.gds (5.1 s)
    PASS mask-layers: 7 of 34 layers differ between ... all in the metal stack: Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0 (64.0 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-28b
     - metal-2.0
   * - Setup, ``func``, slow / fast (ns)
     - +0.049 / +2.133
     - +0.049 / +2.133
   * - Hold, ``func``, slow / fast (ns)
     - +0.151 / +0.035
     - +0.151 / +0.035
   * - Setup / hold, ``shift``, slow (ns)
     -
     - +1.550 / +0.151

The three spares came from cluster c27, beside the control logic, and the worst path through them in ``func`` has 9.714 ns of setup slack and 0.338 ns of hold slack (``ctl_clk``, 16 ns). The changed layout was not signed off, and ``make metal-eco-synth`` was not run for it, so its equivalence with the patched RTL is not checked.
