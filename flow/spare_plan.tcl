# Spare-cell plan: the cells of a cluster, and where each cluster stands
# Read by flow/spares.tcl and by the spare-cell check; derived in the specification, section Spare cells.

# One cluster
set spare_cluster {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_8 1
}

# Spare flop, in every cluster within reach of its clock
set spare_flop sg13g2_sdfrbpq_1

# Spare clamp, in the always-on clusters near the isolation enable
set spare_clamp sg13g2_and2_1

# Ties
# Every spare input is held low by a tie cell of its own domain, eight inputs to a tie,
# which is the SDC's fanout limit. A spare flop's reset input is held high, as on every
# register of the design, which resets through its data input.
set spare_tie sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8

# Clusters: name, domain, anchor, position, share, flops, clamps
#   bank     beside the named bank's pin edge, at its middle
#   band     in the center band, x from the middle of the center gap (um), y as a share of the band
#   gap      in the PD_CUBE part of the north or south center gap
#   west     in the west region, y as a share of the core height
#   corridor in the north or south corridor, x as a share of the core width
#   pocket   in the north or south pocket
set spare_clusters {
  {cube_00 PD_CUBE bank g0_s2 {} 1 0}
  {cube_01 PD_CUBE bank g0_s1 {} 1 0}
  {cube_02 PD_CUBE bank g0_s0 {} 1 0}
  {cube_03 PD_CUBE bank g1_s0 {} 1 0}
  {cube_04 PD_CUBE bank g1_s1 {} 1 0}
  {cube_05 PD_CUBE bank g1_s2 {} 1 0}
  {cube_06 PD_CUBE bank g2_s2 {} 1 0}
  {cube_07 PD_CUBE bank g2_s1 {} 1 0}
  {cube_08 PD_CUBE bank g2_s0 {} 1 0}
  {cube_09 PD_CUBE bank g3_s0 {} 1 0}
  {cube_10 PD_CUBE bank g3_s1 {} 1 0}
  {cube_11 PD_CUBE bank g3_s2 {} 1 0}
  {cube_12 PD_CUBE band -900 0.25 1 0}
  {cube_13 PD_CUBE band -300 0.25 1 0}
  {cube_14 PD_CUBE band 300 0.25 1 0}
  {cube_15 PD_CUBE band 900 0.25 1 0}
  {cube_16 PD_CUBE band -900 0.5 1 0}
  {cube_17 PD_CUBE band -300 0.5 1 0}
  {cube_18 PD_CUBE band 300 0.5 1 0}
  {cube_19 PD_CUBE band 900 0.5 1 0}
  {cube_20 PD_CUBE band -900 0.75 1 0}
  {cube_21 PD_CUBE band -300 0.75 1 0}
  {cube_22 PD_CUBE band 300 0.75 1 0}
  {cube_23 PD_CUBE band 900 0.75 1 0}
  {cube_24 PD_CUBE gap north {} 1 0}
  {cube_25 PD_CUBE gap south {} 1 0}
  {ao_00 PD_AO west 0.2 {} 1 2}
  {ao_01 PD_AO west 0.5 {} 1 1}
  {ao_02 PD_AO west 0.8 {} 1 1}
  {ao_03 PD_AO corridor north 0.25 0 0}
  {ao_04 PD_AO corridor north 0.75 0 0}
  {ao_05 PD_AO corridor south 0.25 0 2}
  {ao_06 PD_AO corridor south 0.75 0 0}
  {ao_07 PD_AO pocket north {} 0 0}
  {ao_08 PD_AO pocket south {} 0 2}
}
