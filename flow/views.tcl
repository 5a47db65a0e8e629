# Hand-off views of the routed block: a Liberty timing model at one corner, and once the SPEF and LEF abstract
# Each corner runs in a session of its own, so that no view takes another corner's delays.

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/final.odb
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[string map {m40C m55C} $corner].lib
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# The kit's extraction rules are nominal only, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Timing model
write_timing_model -library_name gyantse_rcw_${corner} $out/gyantse_rcw_${corner}.lib

# SPEF and abstract, once
if {$corner eq "typ_1p20V_25C"} {
  write_spef $out/gyantse_rcw.spef
  write_abstract_lef -bloat_occupied_layers $out/gyantse_rcw.lef
}
