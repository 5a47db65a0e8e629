# The worst setup or hold endpoints of one mode and corner, on the flow's extraction or on a given SPEF

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set corner $::env(ENDPOINTS_CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max fast min} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
read_db [expr {[info exists ::env(ENDPOINTS_ODB)] ? $::env(ENDPOINTS_ODB) : "$::env(RESULTS_DIR)/final.odb"}]
set ::clock_tree_built 1
source $flow_dir/wire_rc.tcl

# Parasitics
# The flow's own are extracted here as in the routed stages. A sign-off SPEF is
# read as it is, since sign-off has already scaled it to the corner.
if {$::env(ENDPOINTS_SPEF) eq "flow"} {
  corner_wire_rc $platform {}
  set spef $::env(ENDPOINTS_OUT).spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exec sed -i "s/^\\*C_UNIT 1 PF$/*C_UNIT [dict get $corner_scales $corner] PF/" $spef
} else {
  set spef $::env(ENDPOINTS_SPEF)
}

# Port budgets as sign-off reads them: the SDC on annotated wires, then the SPEF again
read_spef $spef
read_sdc $::env(SDC_FILE)
read_spef $spef
if {$::env(ENDPOINTS_SPEF) eq "flow"} {
  file delete $spef
}

set out [open $::env(ENDPOINTS_OUT) w]
foreach path [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $out
report_worst_slack -$side
