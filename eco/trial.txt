# Trial of the metal-only ECO on the base with spare cells: the two inv_1 spares of cluster
# cube_23 put in series between write-data register 129 of the banks and its load buffer,
# which leaves the function as it was
net trial_write_data_129_inverted
net trial_write_data_129_restored

disconnect load_slew3068 A
connect spare_cube_23_inv_1_0 A u_cube.u_banks.write_data\[129\]
connect spare_cube_23_inv_1_0 Y trial_write_data_129_inverted
connect spare_cube_23_inv_1_1 A trial_write_data_129_inverted
connect spare_cube_23_inv_1_1 Y trial_write_data_129_restored
connect load_slew3068 A trial_write_data_129_restored
