# Timing ECO on the routed design, timed on extracted wires, then fill

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

define_corners slow fast
read_db $::env(RESULTS_DIR)/5_route.odb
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
source $flow_dir/clock_cells.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]

# Routed timing
extract_modes $platform $::env(RESULTS_DIR)
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_modes

# Margin
# With the corner parasitics that sign-off reads, the flow's hold slack agrees
# with sign-off's within 5 ps on the worst paths, and its extractor reads long
# nets about 2% heavier. 0.02 ns covers both.
set hold_margin 0.02

# The trunk above the gates (CLOCK_TREE=trunk) balances its branches at the slow corner
# alone, so its fast-corner hold comes out lower, and it repairs hold up to release 2.1's
# +0.070 ns plus that 0.02 ns (run tree-trunk-2)
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "trunk"} {
  set hold_margin 0.09
}

# Setup misses left by the router are mended here on the extracted wires by sizing
# and buffering, with the same reach as the hold cells: no move of a placed cell,
# and no change to the tree but the delay stages below. This timer reads setup at
# or below sign-off's (0.09 ns below on the MBIST failure count paths, 0.03 ns on
# the sample stream's port paths), so a margin just above release 2.1's +0.186 ns
# keeps sign-off's setup above it (design review CG-P3). The wires routed again
# cost some of what a round wins, so a second round starts from the new extraction.
set setup_margin 0.19

# Port capture registers
# Input budgets count from a register near the tree's mean arrival. The tree
# builder balances on estimated wires, and a leaf that a port feeds can come
# out of routing ahead of that register, which its port paths pay (0.16 ns on
# the sample stream's compare registers, run layout-2.5-1). A register that is
# short of the margin plus 0.1 ns on a port path, with 1 ns to spare on its own
# paths and 0.2 ns of hold at its data input, moves one delay stage down its
# leaf (about 0.2 ns at the slow corner and 0.09 ns at the fast). The extra
# 0.1 ns covers this timer reading port paths up to 0.03 ns below sign-off.
proc delay_port_capture {margin} {
  global pad_cell
  set loads [dict create]
  foreach clock {core_clk axi_clk} {
    foreach path [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set end [get_property $path endpoint]
      set register [get_cells -quiet -of_objects $end]
      if {$register eq "" || [get_pins -quiet -of_objects $register -filter "name == D"] eq ""} {
        continue
      }
      set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
      set leaf [get_nets -of_objects $clock_pin]
      set leaf_driver [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
      if {[string match port_skew* [get_full_name $leaf_driver]]} {
        continue
      }
      set outputs [get_pins -of_objects $register -filter "direction == output"]
      set launch_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {$launch_slack < 1.0 || [get_property $end slack_min] < 0.2} {
        continue
      }
      dict lappend loads [get_full_name $leaf] [get_full_name $clock_pin]
    }
  }
  set count 0
  set registers {}
  dict for {net pins} $loads {
    set pins [lsort -unique $pins]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $pad_cell -buffer_name port_skew -net_name port_skew
    incr count [llength $pins]
    lappend registers {*}[get_cells -of_objects [get_pins $pins]]
    puts "Port capture registers on $net: [join $pins]"
  }
  puts "Port capture registers: $count on [dict size $loads] leaves one stage later"

  # The scan input's path from the chain's previous register is the shortest
  # into each of them. Where the stage leaves an input below release 2.1's
  # +0.070 ns of hold plus 0.02 ns (design review CG-P3), a buffer in front of
  # it gives that back.
  set held 0
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input && name != CLK"] {
      if {[get_property $pin slack_min] < 0.09} {
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -buffer_name port_hold -net_name port_hold
        incr held
      }
    }
  }
  puts "Port capture registers: $held inputs buffered for hold"
}
# Hold between the clocks in the capture cycle
# The tester drives clk and axi_clk from two pins up to 0.20 ns apart, which
# the capture case adds to the hold uncertainty between the clocks
# (constraints/gyantse_rcw_capture.sdc). A path from a register on one clock
# to a register on the other that keeps less than that plus release 2.1's
# +0.070 ns and the 0.02 ns margin in func at the fast corner gets a delay cell
# in front of its end, where its setup has 1 ns to spare.
set capture_hold [expr {0.20 + 0.07 + $hold_margin}]
proc worst_between_clocks {} {
  set worst 1.0
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path endpoint]]] >= 0} {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}
proc hold_between_clocks {target} {
  set ends {}
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -slack_max $target] {
      set end [get_property $path endpoint]
      if {[string first / [get_full_name $end]] >= 0 && [get_property $end slack_max] > 1.0} {
        lappend ends [get_full_name $end]
      }
    }
  }
  foreach end [lsort -unique $ends] {
    insert_buffer -load_pins [get_pins $end] -buffer_cell sg13g2_dlygate4sd1_1 \
      -buffer_name capture_hold -net_name capture_hold
    puts "Hold between the clocks: delay cell in front of $end"
  }
}

set worst_hold [worst_slack -min]
set worst_setup [worst_slack -max]
set worst_capture [worst_between_clocks]
puts "ECO: worst hold slack with margins [format %.3f $worst_hold] ns, worst setup slack [format %.3f $worst_setup] ns"
puts "ECO: worst hold slack between the clocks [format %.3f $worst_capture] ns"

for {set round 1} {$round <= 2 && ($worst_hold < $hold_margin || $worst_setup < $setup_margin \
    || $worst_capture < $capture_hold)} {incr round} {
  # Cells as they stand, so that only new and resized cells move
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }

  # Setup and hold repair
  global_route -start_incremental
  lift_regions
  if {$worst_setup < $setup_margin} {
    delay_port_capture [expr {$setup_margin + 0.1}]
  }
  if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  }
  hold_between_clocks $capture_hold
  restore_regions

  # New, resized and moved cells, and the nets on their pins
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
        || $orient ne [$inst getOrient]} {
      lappend changed $inst
    } elseif {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "ECO round $round: [llength $changed] cells new, resized or moved"

  # Legalization
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
  }
  check_placement -verbose

  # Reroute
  # Wires of the nets whose pins were added, resized or moved come off, and
  # the router joins them again around the wires that stay.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt

  # Timing on the new wires
  extract_modes $platform $::env(RESULTS_DIR)
  set worst_hold [worst_slack -min]
  set worst_capture [worst_between_clocks]
  set worst_setup [worst_slack -max]
  puts "ECO round $round: worst hold slack [format %.3f $worst_hold] ns, worst setup slack [format %.3f $worst_setup] ns"
  puts "ECO round $round: worst hold slack between the clocks [format %.3f $worst_capture] ns"
}

# Fill: plain fill cells only, since the kit's decap cells break M1.b
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
split_fill_at_box_edges
assign_domains
check_placement -verbose

# Saved ahead of the last extraction
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# Timing after the ECO
extract_modes $platform $::env(RESULTS_DIR)
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_modes
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/6_eco_hold.rpt
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt
report_design_area
