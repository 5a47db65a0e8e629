# Trial of the metal-only ECO on the base with spare cells: the two inv_1 spares of cluster
# cube_14, the nearest to the register (73 um), put in series between write-data register
# 129 of the banks and one of its two repair inverters, which leaves the function as it was
net trial_write_data_129_inverted
net trial_write_data_129_restored

disconnect rebuffer9319 A
connect spare_cube_14_inv_1_0 A u_cube.u_banks.write_data\[129\]
connect spare_cube_14_inv_1_0 Y trial_write_data_129_inverted
connect spare_cube_14_inv_1_1 A trial_write_data_129_inverted
connect spare_cube_14_inv_1_1 Y trial_write_data_129_restored
connect rebuffer9319 A trial_write_data_129_restored
