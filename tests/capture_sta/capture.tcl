# Scan capture cycle of the hand-off netlist in the timer, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CAPTURE_CORNER)
set mode $::env(CAPTURE_MODE)
set netlist $::env(CAPTURE_NETLIST)
set spef $::env(CAPTURE_SPEF)
set sdc $::env(CAPTURE_SDC)

proc figure {args} {
  puts "figure [join $args \t]"
}

# Libraries and netlist
foreach library [list $platform/lib/sg13g2_stdcell_${corner}.lib \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[string map {m40C m55C} $corner].lib] {
  read_liberty $library
  figure read liberty $library
}
read_verilog $netlist
link_design gyantse_rcw
figure read netlist $netlist

# Constraints and parasitics
# The functional SDC counts its port budgets from the mean clock arrival, which needs
# the wires first, so it gets the SPEF before and after as the hand-off check does.
if {$mode eq "func"} {
  read_spef $spef
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
}
read_sdc $sdc
figure read sdc $sdc
read_spef $spef
figure read spef $spef

# Parasitics cover every driver with a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> listed]} {
  error "no parasitic annotation summary"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [[get_pins $name] net]
  if {$net eq "NULL"} continue
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] >= 2} {
    incr unannotated
    puts "unannotated driver $name"
  }
}
figure unannotated $unannotated $listed

# Unconstrained endpoints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]} {
  foreach line [lrange [split [string trim $unconstrained] "\n"] 1 end] {
    figure unconstrained_endpoint [string trim $line]
  }
} elseif {[string trim $unconstrained] ne ""} {
  error "unexpected check_setup output: $unconstrained"
}
figure unconstrained $count

if {$mode eq "func"} {
  figure done
  exit 0
}

proc describe {end} {
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [$end pin]]
  list [format %.4f [sta::time_sta_ui [$end slack]]] [$end check_role] $start $finish
}

proc worst {side args} {
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] {
    if {![$end is_unconstrained]} { return $end }
  }
  return ""
}

proc report_worst {label side args} {
  set end [worst $side {*}$args]
  if {$end eq ""} {
    figure {*}$label $side none
  } else {
    figure {*}$label $side {*}[describe $end]
  }
}

# Worst check of each path group
# Two group names hold a space, so each name goes in as a list of one.
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach side {max min} {
    report_worst [list group [string map {" " _} $group]] $side -path_group [list $group]
  }
}

# Between the two clocks
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  foreach side {max min} {
    report_worst [list between $launch $capture] $side -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Every hold end between the clocks within 1 ns, for the skew that each one allows
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    figure near $launch $capture {*}[describe $end]
  }
}

# Asynchronous resets
# A RESET_B pin held by a tie has no recovery or removal check, so the pins that are
# not held must be exactly the ones that the asynchronous group times.
set reset_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *] -filter "lib_pin_name == RESET_B"]
set live_resets 0
foreach pin $reset_pins {
  if {[sta::pin_sim_logic_value $pin] ne "1"} { incr live_resets }
}
figure reset_pins [llength $reset_pins] $live_resets

# Clock gates
# The integrated gates carry their own enable checks, and a gate of any other cell
# on a clock would get an inferred check in the gated clock group.
set gates [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
figure gates [llength $gates]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
foreach side {max min} {
  report_worst gate_enable $side -to $enables
}
set held_enables 0
foreach pin $enables {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held_enables }
}
figure gate_enables_held $held_enables
with_output_to_variable gating { report_check_types -clock_gating_setup -clock_gating_hold -verbose }
set gating [string trim $gating]
if {$gating eq "No paths found."} {
  figure inferred_gating none
} else {
  figure inferred_gating present
  puts $gating
}

# Paths that exist only with scan_mode high
# Both resets reach the registers through their bypass gates (reset and reset_next), so
# every path from the two ports except to the synchronizers' first stage is live only in
# test. The clamps pass data with their enable held off. A path that passes no cell
# with a held input is a functional one and is counted apart.
proc held_cell {end} {
  foreach pin [lreverse [[$end path] pins]] {
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    if {[string match {sg13g2_s[dl]*} [get_property $cell ref_name]]} continue
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $other] in {0 1}} {
        return [get_full_name $cell]/[get_property $cell ref_name]
      }
    }
  }
  return "-"
}

proc endpoint_kind {end} {
  set pin [$end pin]
  if {[$pin is_top_level_port]} { return port }
  set cell [get_property [$pin instance] ref_name]
  if {[string match sg13g2_slgcp* $cell]} { return gate_enable }
  if {[string match sg13g2_sdfrbpq* $cell]} { return register }
  return $cell
}

proc report_by_kind {label side args} {
  set found {}
  set counts {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    if {[$end is_unconstrained]} continue
    set held [held_cell $end]
    set kind [endpoint_kind $end]
    if {$held eq "-"} { set kind functional }
    dict incr counts $kind
    if {![dict exists $found $kind]} { dict set found $kind [list $end $held] }
  }
  if {![dict size $found]} {
    figure {*}$label $side none
  }
  dict for {kind entry} $found {
    lassign $entry end held
    figure {*}$label $side $kind [dict get $counts $kind] {*}[describe $end] $held
  }
}

foreach port {rst_n axi_rst_n} {
  foreach side {max min} {
    report_by_kind [list bypass $port] $side -from [get_ports $port]
  }
}
set clamps [get_cells u_iso.*]
figure clamps [llength $clamps]
set clamp_outputs [get_pins -of_objects $clamps -filter "direction == output"]
foreach side {max min} {
  report_by_kind clamp $side -through $clamp_outputs
}

# Worst paths in full for the log
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -format full_clock_expanded -digits 4
}
foreach port {rst_n axi_rst_n} {
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 4
}

# Scan enable fall
# scan_en drops at 0 ns of the capture cycle, so its tree must reach every SCE pin
# before the pulse. The case analysis above hides that tree, so it is timed last,
# with scan_en as a tester input, once every other figure is out.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock tester_drive 0.0 [get_ports scan_en]
set registers [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *]
set select_pins [get_pins -of_objects [concat $registers $gates] -filter "lib_pin_name == SCE"]
figure scan_enable_pins [llength $select_pins]
foreach side {max min} {
  report_worst scan_enable $side -from [get_ports scan_en] -to $select_pins
}

figure done
