# Global route, antenna repair and detailed route

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

define_corners slow fast
read_db $::env(RESULTS_DIR)/4_cts.odb
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc -mode func $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
source $flow_dir/modes.tcl
define_shift_mode $platform
source $flow_dir/domains.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock gate test enables
# The tree step moves each clock gate to its registers after placement has buffered
# the scan enable, which can leave a gate's test enable on a branch that ends
# millimetres away, with a slew that sign-off reads far above the limit. Each gate
# moves to the scan enable branch of the nearest scan flop of its domain that has a
# free load, which carries the same signal.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops [list $inst {*}[$inst getLocation] [[$inst getGroup] getName]]
  }
}
set moved 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set domain [[$gate getGroup] getName]
  set candidates {}
  foreach entry $scan_flops {
    lassign $entry flop x y flop_domain
    if {$flop_domain eq $domain} {
      lappend candidates [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $flop]
    }
  }
  set pin [$gate findITerm SCE]
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm SCE] getNet]
    if {$net eq [$pin getNet]} {
      break
    }
    if {[llength [$net getITerms]] <= 8} {
      $pin disconnect
      $pin connect $net
      incr moved
      break
    }
  }
}
puts "Scan: $moved clock gate test enables moved to a nearer branch"

# Layers
# Signals and clocks stay on Metal2 to Metal5, pins on Metal1. Metal2 and
# Metal3 lose most capacity to pin access and the rails' vias.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt
estimate_parasitics -global_routing
read_shift_sdc
report_modes
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Repair on the global routes, then route again around the moved cells
# The new cells' nets are routed again after each round, which costs some of
# the hold margin, so a second round wins it back on the new routes. Hold is
# repaired in both modes.
# Size 1 drivers of long wires
# The timer here reads the slew of a size 1 cell on a long wire far below sign-off's,
# so repair leaves such cells on paths that sign-off then fails. Every inverter or
# buffer whose net spans more than 300 um goes up to size 4, and every gate with a
# size 2 twin up to size 2, before the repair rounds.
set db [ord::get_db]
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_([a-z0-9]+)_1$} $master -> kind] || [$inst isDoNotTouch]} {
    continue
  }
  if {$kind in {inv buf}} {
    set bigger [$db findMaster sg13g2_${kind}_4]
  } elseif {$kind in {a21o a21oi and2 and3 and4 mux2 nand2 nand2b nor2 nor2b nor3 nor4 or2 or3 or4}} {
    set bigger [$db findMaster sg13g2_${kind}_2]
  } else {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDefUnits])}]
  if {$span > 300} {
    $inst swapMaster $bigger
    incr upsized
  }
}
puts "Repair: $upsized size 1 drivers of nets over 300 um sized up"

for {set round 1} {$round <= 2} {incr round} {
  lift_regions
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.1
  restore_regions
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Diodes at the input pins
# A diode on an input port's net must stand in PD_AO, because the block that
# drives the port stays powered. The router would put one beside a gate in
# PD_CUBE, so each signal input gets a diode in the always-on rows beside its
# pin, which guards the long run from the pin. Clock pins feed their root
# buffers within 70 um.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set pin_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master PIN_ANTENNA_[incr pin_diodes]]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
puts "Diodes at $pin_diodes input pins"
assign_domains
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt

# Antennas
# Diodes join the domain of the net they guard, then the routes are made again
# around their places.
lift_regions
repair_antennas sg13g2_antennanp -ratio_margin 30
restore_regions
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
write_db $::env(RESULTS_DIR)/5_global.odb

# Detailed route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

# Diodes from the router join their domains. One that it adds on an input
# port's net must already stand in a PD_AO row, or check_placement fails. Fill
# comes with the ECO stage, which needs the free sites.
assign_domains
check_placement -verbose

# Saved ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
write_verilog $::env(RESULTS_DIR)/5_route.v

# Routed timing
extract_modes $platform $::env(RESULTS_DIR)
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_modes
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/5_route_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/5_route_hold.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_antenna.rpt
report_design_area
