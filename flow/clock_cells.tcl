# Cells of the clock trees

# The kit's clock gate, placed through rcw_clock_gate. The trees and the clock
# report find every gate by this cell, however many the netlist holds.
set clock_gate_cell sg13g2_slgcp_1

# Subtrees below the gates and the register groups: leaves drive eight
# registers, and a root beside the gate drives up to eight leaves spread over
# a bank's width. A group head stands in a gate's place and has its drive.
set leaf_cell sg13g2_buf_4
set root_cell sg13g2_buf_8
set group_head_cell sg13g2_buf_1

# Trunk and branch heads. The trunk's first stage drives the wire from the
# port down to the centre of the core, the others only their neighbour.
set head_cell sg13g2_buf_8
set trunk_cell sg13g2_buf_2

# Delay stages that balance the branches below the gates. A buffer tracks
# the tree's own cells across corners, where the kit's delay cells run
# relatively faster at the fast corner.
set pad_cell sg13g2_buf_2
set pad_delay 0.2

# Widest spread (width plus height, um) of a group of ungated registers and
# of the loads of one leaf. A leaf of the always-on counters' gate spread over
# 1.4 mm left 368 ps of slew at its registers (sign-off limit 150 ps).
set group_spread 500
set leaf_spread 200
