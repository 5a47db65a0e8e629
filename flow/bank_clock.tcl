# Bank clock advance: the banks' clock pins run this far ahead of the registers' mean
# arrival at the slow corner (specification, section Bank clock)
set bank_advance 1.2

proc bank_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name == A_CLK"]
}
