# Bank clock arrival and the banks' worst paths at one corner of the routed block

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set corner $::env(BANK_CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
} else {
  corner_wire_rc $platform {}
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(REPORTS_DIR)/bank_report.spef
  set scale [dict get $corner_scales $corner]
  exec sed -i "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $::env(REPORTS_DIR)/bank_report.spef
  read_spef $::env(REPORTS_DIR)/bank_report.spef
}

# Hold buffers in front of a bank, counted back along chains of them
proc hold_cells_before {pin} {
  set count 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "hold*" [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

set flops [mean_clock_arrival core_clk]
puts "bank_report $corner: mean register clock arrival [format %.3f $flops] ns"
set block [ord::get_db_block]
set arrivals {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/A_CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  lappend arrivals $arrival
  set read_setup [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max] 0] slack]
  set read_hold [get_property [lindex [find_timing_paths -from $clock_pin -path_delay min] 0] slack]
  set input_hold [get_property [lindex [find_timing_paths -to [get_pins $name/A_*] -path_delay min] 0] slack]
  set input_setup [get_property [lindex [find_timing_paths -to [get_pins $name/A_*] -path_delay max] 0] slack]
  set hold_cells 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr hold_cells [hold_cells_before $iterm]
    }
  }
  puts [format "bank_report %s: %-36s arrival %.3f  ahead %.3f  read setup %.3f  read hold %.3f  input setup %.3f  input hold %.3f  hold cells %d" \
    $corner $name $arrival [expr {$flops - $arrival}] $read_setup $read_hold $input_setup $input_hold $hold_cells]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set hold_total [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "bank_report $corner: arrival spread [format %.3f $spread] ns over [llength $arrivals] banks, $hold_total hold cells in the block"
