# Shift as a second timing mode beside func
# Shift times hold from the reset ports, which func leaves out, so the repair
# steps load both modes. Shift's SDC goes into a mode of its own, since a second
# read in one mode adds to the first, and is read once the tree is built,
# since its port budgets follow it.

proc define_shift_mode {platform} {
  set_mode shift
  define_scene shift_slow -mode shift \
    -liberty {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  define_scene shift_fast -mode shift \
    -liberty {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
  set_mode func
  set mode_scales $::corner_scales
  foreach {corner scale} $::corner_scales {
    lappend mode_scales shift_$corner $scale
  }
  corner_wire_rc $platform $mode_scales
}

proc read_shift_sdc {} {
  set ::env(SIGNOFF_MODE) shift
  read_sdc -mode shift $::env(SDC_FILE)
  set ::env(SIGNOFF_MODE) func
}

# Shift reads the func corners' SPEFs, its SDC on those wires, and the SPEFs
# again, as extract_corners does for func
proc extract_modes {platform results} {
  extract_corners $platform $results $::corner_scales
  foreach {corner scale} $::corner_scales {
    read_spef -corner shift_$corner $results/extracted_$corner.spef
  }
  read_shift_sdc
  foreach {corner scale} $::corner_scales {
    read_spef -corner shift_$corner $results/extracted_$corner.spef
  }
}

proc report_modes {} {
  foreach {mode corner scene} {func slow slow func fast fast shift slow shift_slow shift fast shift_fast} {
    puts [format "Slack in %s at %s: setup %.3f ns, hold %.3f ns" $mode $corner \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
