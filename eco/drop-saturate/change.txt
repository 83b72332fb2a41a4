# DROP_COUNT holds at all ones instead of wrapping to zero.
# The counter's clock gate is enabled by drop_new alone. Its incrementer already forms _025506_,
# the NAND of bit 30 and the carry into it, so the count is all ones when bit 31 is high and
# _025506_ is low. The gate's enable becomes drop_new and not all ones.
net eco_drop_top_n
net eco_drop_hold_n
net eco_drop_enable
gate top_n inv A=u_csr.drop_count[31] Y=eco_drop_top_n
gate hold_n o21ai A1=eco_drop_top_n A2=_025506_ B1=u_csr.drop_new Y=eco_drop_hold_n
gate enable inv A=eco_drop_hold_n Y=eco_drop_enable
cut _092700_/GATE
connect _092700_/GATE eco_drop_enable
