# No path may run from an input port to an output port, in either mode (review item R11)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(IO_PATHS_DEF)

set found 0
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  # Every input to every output, timed or not, through the mode's case analysis
  with_output_to_variable report {
    report_checks -from [all_inputs] -to [all_outputs] -unconstrained -path_delay max -format end
  }
  if {![regexp {\(output\)} $report]} {
    puts "io_paths $mode: no path from an input port to an output port"
  } else {
    puts "io_paths $mode: the worst path from an input port to an output port follows"
    puts $report
    set found 1
  }
}
if {$found} {
  puts "io_paths: FAIL"
  exit 1
}
puts "io_paths: PASS"
