# DATA_LOST, STATUS bit 5: the sticky flag on the spare flop of cluster ao_00, its next-state
# logic on the cluster's gates, and the read on its mux. eco/data_lost.rst derives each base
# net and gate equation.

# Set: a drop or discard increment after its clamp
net eco_drop_none
net eco_discard_none
net eco_data_lost_set
connect spare_ao_00_nor2_1_0 A _01488_
connect spare_ao_00_nor2_1_0 B _01492_
connect spare_ao_00_nor2_1_0 Y eco_drop_none
connect spare_ao_00_nor2_1_1 A _01374_
connect spare_ao_00_nor2_1_1 B _01379_
connect spare_ao_00_nor2_1_1 Y eco_discard_none
connect spare_ao_00_nand2_1_0 A eco_drop_none
connect spare_ao_00_nand2_1_0 B eco_discard_none
connect spare_ao_00_nand2_1_0 Y eco_data_lost_set

# Hold unless a counter write clears it, and reset
net u_ao.u_regs.data_lost
net eco_data_lost_kept_n
net eco_reset_n
net eco_data_lost_hold_or_reset
connect spare_ao_00_nand2_1_1 A u_ao.u_regs.data_lost
connect spare_ao_00_nand2_1_1 B _01372_
connect spare_ao_00_nand2_1_1 Y eco_data_lost_kept_n
connect spare_ao_00_inv_1_0 A _01930_
connect spare_ao_00_inv_1_0 Y eco_reset_n
connect spare_ao_00_o21ai_1_0 A1 eco_data_lost_kept_n
connect spare_ao_00_o21ai_1_0 A2 _01486_
connect spare_ao_00_o21ai_1_0 B1 eco_reset_n
connect spare_ao_00_o21ai_1_0 Y eco_data_lost_hold_or_reset

# Next state
net eco_data_lost_next_n
net eco_data_lost_next
connect spare_ao_00_a22oi_1_0 A1 eco_data_lost_set
connect spare_ao_00_a22oi_1_0 A2 eco_reset_n
connect spare_ao_00_a22oi_1_0 B1 eco_data_lost_hold_or_reset
connect spare_ao_00_a22oi_1_0 B2 eco_reset_n
connect spare_ao_00_a22oi_1_0 Y eco_data_lost_next_n
connect spare_ao_00_inv_1_1 A eco_data_lost_next_n
connect spare_ao_00_inv_1_1 Y eco_data_lost_next

# The flop, on the nearest axi_clk leaf with a free sink, reset high as in the spare plan
connect spare_ao_00_sdfrbpq_1_0 D eco_data_lost_next
connect spare_ao_00_sdfrbpq_1_0 CLK clknet_leaf_21_axi_clk
connect spare_ao_00_sdfrbpq_1_0 Q u_ao.u_regs.data_lost

# Scan: into chain 0 between event_count[0][1] and event_count[0][0]
connect spare_ao_00_sdfrbpq_1_0 SCE net1700
connect spare_ao_00_sdfrbpq_1_0 SCD u_ao.u_regs.event_count\[0\]\[1\]
disconnect u_ao.u_regs.event_count\[0\]\[0\]$_DFF_P_ SCD
connect u_ao.u_regs.event_count\[0\]\[0\]$_DFF_P_ SCD u_ao.u_regs.data_lost

# Read: STATUS bit 5 joins the counters' bit 5 ahead of the read-data register
net eco_read_data_5
disconnect _16743_ A1
connect spare_ao_00_mux2_1_0 A0 _01159_
connect spare_ao_00_mux2_1_0 A1 u_ao.u_regs.data_lost
connect spare_ao_00_mux2_1_0 S _01087_
connect spare_ao_00_mux2_1_0 X eco_read_data_5
connect _16743_ A1 eco_read_data_5
