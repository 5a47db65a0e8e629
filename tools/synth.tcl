# gatesyn script: gyantse_rcw at the slow corner
# Usage: gatesyn tools/synth.tcl OUT_DIR THREADS
set out [lindex $argv 0]
set threads [lindex $argv 1]
set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
set_thread_count $threads

# Libraries, the macro last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops come in by the layout's swap; the others as the kit's flow bars them
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep the names of the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers

# Sources, the package first
set sources [list $root/rtl/rcw_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
    if {$file ne "$root/rtl/rcw_pkg.sv"} {
        lappend sources $file
    }
}
read_slang -top gyantse_rcw {*}$sources
link_design gyantse_rcw

# Clamps sit on VDD_AO in the layout and must stay as drawn
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_and2_1 || ref_name =~ sg13g2_or2_1" u_iso*]

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $root/constraints/gyantse_rcw.sdc

synthesize -effort medium -stages $out/stages

report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_design_area > $out/area.txt
report_cell_usage > $out/cells.rpt
write_netlist $out/gyantse_rcw.v
