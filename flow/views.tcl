# Hand-off views of the routed block: the SPEF and a Liberty timing model at one corner, and once the LEF abstract
# Each corner runs in a session of its own, so that no view takes another corner's delays.

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/final.odb
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[string map {m40C m55C} $corner].lib

# Parasitics
# Each corner hands off its own SPEF: the kit's nominal rules with the corner's
# wire capacitance, as sign-off times it.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/wire_rc.tcl
corner_wire_rc $platform {}
set nominal_spef $out/gyantse_rcw_$corner.nominal.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $nominal_spef
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
set corner_spef $out/gyantse_rcw_$corner.spef
exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal_spef > $corner_spef
file delete $nominal_spef
read_spef $corner_spef

# Constraints without the input drivers
# A model writer can count the clock port's driver into every arc, and the top times
# its own driver as well, so the SDC is read from a copy without set_driving_cell.
# Port budgets count from the mean clock arrival on the extracted wires, and the
# SPEF is read again after the SDC's loads.
set sdc_file [open $::env(SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file
set sdc_lines [lsearch -all -inline -not -regexp [split $sdc_text \n] {^\s*set_driving_cell\s}]
set copy_file [file tempfile copy_path gyantse_rcw_views.sdc]
puts $copy_file [join $sdc_lines \n]
close $copy_file
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $copy_path
file delete $copy_path
set_propagated_clock [all_clocks]
read_spef $corner_spef

# Timing model
write_timing_model -library_name gyantse_rcw_${corner} $out/gyantse_rcw_${corner}.lib

# Abstract, once
if {$corner eq "typ_1p20V_25C"} {
  write_abstract_lef -bloat_occupied_layers $out/gyantse_rcw.lef
}
