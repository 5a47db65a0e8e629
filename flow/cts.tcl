# Clock trees for core_clk and axi_clk, then setup and hold repair on the propagated clocks

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

# Slow corner for setup, fast for hold, both for both
define_corners slow fast
read_db $::env(RESULTS_DIR)/3_resize.odb
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
set ::env(SIGNOFF_MODE) func
read_sdc -mode func $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
corner_wire_rc $platform $corner_scales
source $flow_dir/domains.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
# The banks' clock pins run ahead of the registers' mean at the slow corner by
# the advance derived in the specification, section Bank clock, which gives the
# read path its setup and the bank inputs their hold without padding. With
# CLOCK_TREE set to trunk, the advance is built as a trunk of delay stages above
# every clock gate (run tree-trunk-1), otherwise by the tree builder as skew.
source $flow_dir/bank_clock.tcl
source $flow_dir/clock_cells.tcl
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}
set trunk [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "trunk"}]
if {$trunk} {
  estimate_parasitics -placement
  lift_regions
  source $flow_dir/clock_trunk.tcl
} else {
  # The tree builder balances every branch, nested gates included, and builds the
  # banks' advance as skew (CTS_ARGS)
  set_clock_latency -$bank_advance [bank_clock_pins]
  estimate_parasitics -placement
  lift_regions
  set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
  clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none {*}$cts_args
  report_clock_skew
}

# Tree balance
# core_clk and axi_clk are timed together, and the axi_clk tree in the west
# region comes out over a nanosecond shorter than the core_clk tree. Buffers at
# the axi_clk port delay it to the core_clk tree's mean latency, which gives the
# event counters their setup time back and keeps AO to PD_CUBE paths off hold repair.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_latency [mean_clock_arrival core_clk slow]
set port [[ord::get_db_block] findBTerm axi_clk]
set location [list [expr {([[$port getBBox] xMax] + 5000) / 1000.0}] [expr {[[$port getBBox] yMin] / 1000.0}]]
while {$core_latency - [mean_clock_arrival axi_clk slow] > 0.1} {
  insert_buffer -net axi_clk -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}
puts "Tree balance: core_clk [format %.3f $core_latency] ns, axi_clk [format %.3f [mean_clock_arrival axi_clk slow]] ns"

# Read branch
# The bank read paths end at the output registers two gates down, below the read
# gate. In the first gated layout sign-off clocked them about 0.23 ns ahead of the
# registers' mean, so they kept 0.90 ns of the banks' advance and the worst read
# path had +0.155 ns. One buffer right below the read gate gives them part of that
# back. Every path that starts and ends in the read branch keeps its slack.
if {!$trunk} {
  set read_gate [[ord::get_db_block] findInst u_cube.u_read_gate.u_cell]
  set box [$read_gate getBBox]
  insert_buffer -net [[$read_gate findITerm GCLK] getNet] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
    -buffer_name read_clock_delay -net_name read_clock_delay
  estimate_parasitics -placement
}

# Legalization
# Clock buffers join their domain first. The subtrees put their buffers at the
# centres of register clusters and move the gates there, where other cells
# already stand. The cells placed before this stage are held, so that only the
# tree's cells and the gates move to free sites and the logic keeps its place.
restore_regions
if {$trunk} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $placed [$inst getName]] && [[$inst getMaster] getName] ne $clock_gate_cell} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}

# Port budgets now count from the mean arrival of each tree
read_sdc -mode func $::env(SDC_FILE)

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Setup, then hold, in func
# Hold slack on placement estimates read up to 0.07 ns better than on the
# routed wires of signoff-4's layout, so hold is repaired with 0.1 ns here.
lift_regions
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# Shift mode
source $flow_dir/modes.tcl
define_shift_mode $platform
estimate_parasitics -placement
read_shift_sdc

# Hold in both modes
repair_timing -hold -hold_margin 0.1
restore_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_modes
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_check_types -max_slew -max_fanout -violators > $::env(REPORTS_DIR)/4_cts_electrical.rpt
report_design_area

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
