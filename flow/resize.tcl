# Setup repair on the placement, at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

read_db $::env(RESULTS_DIR)/3_place.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
corner_wire_rc $platform [list "" [dict get $corner_scales slow]]
source $flow_dir/domains.tcl
set_thread_count $::env(NUM_CORES)

# Cells that repair may not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The banks' clock advance, as the tree will build it (flow/cts.tcl), stands here as
# ideal latency, so that repair leaves the bank read paths that the advance covers
source $flow_dir/bank_clock.tcl
set_clock_latency -$bank_advance [bank_clock_pins]

# Port buffers, then setup repair
# Every switching port gets a buffer of its own. Those of always-on ports and
# of the clamped outputs join PD_AO through the domain rule.
estimate_parasitics -placement
report_worst_slack -max
report_tns
set_opt_config -keep_port_buffers 1
lift_regions
buffer_ports -inputs -outputs

# Port buffers stay put
# Setup repair still took an input's buffer out and rebuilt the logic behind it
# under -keep_port_buffers, so each buffer on a port net is held from here on.
set block [ord::get_db_block]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "Port buffers held: $port_buffers"

# Clamps stay and2_1 and or2_1, which is how the domain rule knows them.
# They are held only after the port buffers, which skip a held driver.
foreach inst [$block getInsts] {
  if {[regexp {^\\?u_iso[./]} [$inst getName]] \
      && [regexp {^sg13g2_(and|or)2_1$} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# Legalization
restore_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/3_resize_paths.rpt
report_failing_paths -format tsv -slack_max 0.2 -file $::env(REPORTS_DIR)/3_resize_failing.tsv
report_check_types -max_slew -max_fanout -violators > $::env(REPORTS_DIR)/3_resize_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/3_resize.odb
write_def $::env(RESULTS_DIR)/3_resize.def
