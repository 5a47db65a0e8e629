# Failing and near-failing setup endpoints of one stage, in func at the slow corner, for the
# class report (flow/timing_classes.py). Reads CLASSES_ODB (a stage's database) with the
# clocks propagated once the tree is built, and writes CLASSES_OUT as tab-separated lines:
# slack, start point, end point, start clock, end clock, end pin.

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CLASSES_ODB)
set built [expr {[info exists ::env(CLASSES_CLOCKS)] && $::env(CLASSES_CLOCKS) eq "propagated"}]
if {$built} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
corner_wire_rc $platform [list "" [dict get $corner_scales slow]]
if {!$built} {
  # Before the tree, the banks' planned advance stands as ideal latency, as the tree step sets it
  source $flow_dir/bank_clock.tcl
  set_clock_latency -$bank_advance [bank_clock_pins]
}
if {[info exists ::env(CLASSES_PARASITICS)] && $::env(CLASSES_PARASITICS) eq "global_route"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set margin [expr {[info exists ::env(CLASSES_MARGIN)] ? $::env(CLASSES_MARGIN) : 0.3}]

set out [open $::env(CLASSES_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [join [list [format %.4f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] "\t"]
}
close $out
report_worst_slack -max
report_tns
