# IRQ_STATUS bit 3 RUN_END and IRQ_ENABLE bit 3, with the ctl_irq term and the read data.
# Net and pin names are those of the release 1.3 final netlist.

# RUN END TOGGLE
# RUNNING has fallen when running_mirror is high and running is low. _002637_ is running_mirror's
# next state, running and core_clr_n, and the toggle's next state is cleared by core_clr_n anyway,
# so its inverse stands for the inverse of running. The net _004577_, the inverse of running itself,
# broke an antenna rule once the stage had routed it again (it runs 400 um west to place10868), so
# it is not used. u_core_rst.stage2 is core_rst_n_sync in functional mode and _004617_ is
# core_clr_n. The mux gives the next state as core_clr_n and not the XNOR.
net eco_mirror_live_n
net eco_run_done
net eco_toggle_flip_n
net eco_toggle_next
net eco_run_toggle
gate mirror_live_n nand2 A=u_csr.running_mirror B=u_core_rst.stage2 Y=eco_mirror_live_n
gate run_done nor2 A=_002637_ B=eco_mirror_live_n Y=eco_run_done
gate toggle_flip_n xnor2 A=eco_run_toggle B=eco_run_done Y=eco_toggle_flip_n
gate toggle_next mux2 S=eco_toggle_flip_n A0=_004617_ A1=tie0 X=eco_toggle_next
bind mirror_live_n spare_c27_nand2_1_0
bind run_done spare_c27_nor2_1_0
bind toggle_flip_n spare_c27_xnor2_1_0
bind toggle_next spare_c27_mux2_1_0

# The toggle runs on the free core clock leaf of running_mirror and goes on its core_clk chain
# between running_mirror and u_smp_in.front_busy_reg, which share that leaf. Like the other toggles
# it has no asynchronous reset. Its RESET_B shares the tie cell of running_mirror's, because the
# cluster's own high tie drives its limit already.
gate run_toggle sdfrbpq CLK=clkbuf_eco_balance_303_net D=eco_toggle_next RESET_B=u_csr.running_mirror_reg/RESET_B SCE=net21149 SCD=u_smp_in.front_busy_reg/SCD Q=eco_run_toggle
bind run_toggle spare_c27_sdfrbpq_1_0
cut u_smp_in.front_busy_reg/SCD
connect u_smp_in.front_busy_reg/SCD eco_run_toggle

# The copy runs on the ctl_clk leaf of u_csr.table_busy_reg and goes on the ctl_clk chain between
# u_csr.write_addr[2]_reg and that flop. Like the other copies it has no reset, and its RESET_B
# shares the tie cell of write_addr[2]'s.
net eco_run_seen
gate run_seen sdfrbpq CLK=clknet_3_0__leaf_ctl_clk_regs D=eco_run_toggle RESET_B=u_csr.write_addr[2]_reg/RESET_B SCE=net21161 SCD=u_csr.table_busy_reg/SCD Q=eco_run_seen
bind run_seen spare_c27_sdfrbpq_1_1
cut u_csr.table_busy_reg/SCD
connect u_csr.table_busy_reg/SCD eco_run_seen

net eco_run_differ
net eco_run_end_n
gate run_differ xor2 A=eco_run_toggle B=eco_run_seen X=eco_run_differ
gate run_end_n nand2 A=eco_run_differ B=_004617_ Y=eco_run_end_n
bind run_differ spare_c27_xor2_1_0
bind run_end_n spare_c27_nand2_1_1

# IRQ_STATUS BIT 3
# _036828_ is the inverse of the IRQ_STATUS write strobe, so the mux gives the hold condition
# of a write that does not clear the bit.
net eco_status_keep
net eco_status_hold_n
net eco_status_next
net eco_status
gate status_keep mux2 S=u_csr.write_data[3] A0=tie1 A1=_036828_ X=eco_status_keep
gate status_hold_n nand2 A=eco_status B=eco_status_keep Y=eco_status_hold_n
gate status_next nand2 A=eco_run_end_n B=eco_status_hold_n Y=eco_status_next

# IRQ_ENABLE BIT 3
# _036832_ is the inverse of the IRQ_ENABLE write strobe.
net eco_enable_next
net eco_enable
gate enable_next mux2 S=_036832_ A0=u_csr.write_data[3] A1=eco_enable X=eco_enable_next

# Both flops run on the ctl_clk leaf of u_csr.drop_new_reg and u_csr.tile_new_reg and go on the
# ctl_clk chain between those two flops. Their reset is that of the IRQ_STATUS flops.
gate status sdfrbpq CLK=clknet_3_4__leaf_ctl_clk_regs D=eco_status_next RESET_B=net10380 SCE=net21101 SCD=u_csr.tile_new_reg/SCD Q=eco_status
gate enable sdfrbpq CLK=clknet_3_4__leaf_ctl_clk_regs D=eco_enable_next RESET_B=net10380 SCE=net21101 SCD=eco_status Q=eco_enable
bind status spare_c26_sdfrbpq_1_0
bind enable spare_c26_sdfrbpq_1_1
cut u_csr.tile_new_reg/SCD
connect u_csr.tile_new_reg/SCD eco_enable

# INTERRUPT
net eco_irq_next_n
net eco_irq_next
gate irq_next_n a21oi A1=eco_status_next A2=eco_enable_next B1=u_csr.ctl_irq_reg/D Y=eco_irq_next_n
gate irq_next inv A=eco_irq_next_n Y=eco_irq_next
cut u_csr.ctl_irq_reg/D
connect u_csr.ctl_irq_reg/D eco_irq_next

# READ DATA
# _035750_ decodes IRQ_STATUS and _035746_ is the inverse decode of IRQ_ENABLE, both with read
# address bit 9 low. _035740_ is the AND of the inverted terms of read data bit 3, so the new term
# joins it as one more inverted term.
net eco_read_enable_sel
net eco_read_term_n
net eco_read_terms
gate read_enable_sel inv A=_035746_ Y=eco_read_enable_sel
gate read_term_n a22oi A1=_035750_ A2=eco_status B1=eco_read_enable_sel B2=eco_enable Y=eco_read_term_n
gate read_terms mux2 S=eco_read_term_n A0=tie0 A1=_035740_ X=eco_read_terms
cut _083822_/B1
connect _083822_/B1 eco_read_terms
