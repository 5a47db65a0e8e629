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
