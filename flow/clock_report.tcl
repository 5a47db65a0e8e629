# Clock tree depth per gate, and cells and load per tree level

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set odb_file $::env(CLOCK_REPORT_ODB)
set out_file $::env(CLOCK_REPORT_OUT)
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "slow"}]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner.lib
if {![file readable $odb_file]} {
  error "clock_report: cannot read $odb_file"
}
read_db $odb_file
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
source $flow_dir/clock_cells.tcl
set_propagated_clock [all_clocks]

# Wires
# Capacitance is read at nominal wire values, which is what the idle power
# follows.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
corner_wire_rc $platform {}
set spef_file [file rootname $out_file].spef
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  set wires "extracted routed wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Loads on the clock network
# Every load of a clock net must be a buffer, an inverter, a clock gate, a
# register or a macro clock pin, beside antenna diodes, whose pins count in the
# net's capacitance alone. Anything else would make the depths
# meaningless, so it stops the report.
proc lib_cell_of {inst} {
  set master [[$inst getMaster] getName]
  set cell [get_lib_cells -quiet */$master]
  if {$cell eq ""} {
    error "clock_report: no Liberty cell for [$inst getName] ($master)"
  }
  return [lindex $cell 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock_report: [$inst getName] drives no net"
}

proc net_capacitance {net} {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "clock_report: the timer has no net [$net getName]"
  }
  set scene [sta::cmd_scene]
  set total [$sta_net capacitance $scene max]
  set pins [$sta_net pin_capacitance $scene max]
  if {![string is double -strict $total] || ![string is double -strict $pins]} {
    error "clock_report: no capacitance on [$net getName]"
  }
  return [list [expr {$pins * 1e12}] [expr {($total - $pins) * 1e12}]]
}

proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_report: no clock arrival at $name"
  }
  return $arrival
}

# Walks one clock net. stage counts the cells between the clock port and the
# net; gate is the innermost clock gate above it, or "" above every gate.
proc walk {clock net stage gate} {
  global levels gates ungated others macro_pins
  lassign [net_capacitance $net] pin_cap wire_cap
  set side [expr {$gate eq "" ? "above" : "below"}]
  dict incr levels [list $clock $stage nets]
  foreach {key value} [list pin_cap $pin_cap wire_cap $wire_cap ${side}_cap [expr {$pin_cap + $wire_cap}]] {
    set level_key [list $clock $stage $key]
    dict set levels $level_key [expr {([dict exists $levels $level_key] ? [dict get $levels $level_key] : 0.0) + $value}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr levels [list $clock $stage macros]
      lappend macro_pins [list $clock $name/$pin]
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set cell [lib_cell_of $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict incr levels [list $clock [expr {$stage + 1}] buffers]
      dict lappend levels [list $clock [expr {$stage + 1}] cells] [get_property $cell name]
      set area_key [list $clock [expr {$stage + 1}] area]
      dict set levels $area_key [expr {([dict exists $levels $area_key] ? [dict get $levels $area_key] : 0.0) + [get_property $cell area]}]
      if {$gate ne ""} {
        dict set gates $gate buffers [expr {[dict get $gates $gate buffers] + 1}]
      }
      walk $clock [output_net $inst] [expr {$stage + 1}] $gate
      continue
    }
    set lib_pin [get_lib_pins -quiet [get_full_name $cell]/$pin]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      lappend others "$name/$pin ([get_property $cell name])"
      continue
    }
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      dict incr levels [list $clock [expr {$stage + 1}] gates]
      dict set gates $name [dict create clock $clock parent $gate trunk $stage \
        pin $name/$pin buffers 0 registers 0 depth 0 sink_pins {}]
      walk $clock [output_net $inst] [expr {$stage + 1}] $name
      continue
    }
    # A clock pin of any other cell is a register's or a latch's
    dict incr levels [list $clock $stage registers]
    if {$gate eq ""} {
      lappend ungated [list $clock $stage $name/$pin]
    } else {
      dict set gates $gate registers [expr {[dict get $gates $gate registers] + 1}]
      dict set gates $gate depth [expr {max([dict get $gates $gate depth], $stage - [dict get $gates $gate trunk])}]
      dict set gates $gate sink_pins [concat [dict get $gates $gate sink_pins] $name/$pin]
    }
  }
}

# The tree of each clock, from its port
set levels [dict create]
set gates [dict create]
set ungated {}
set others {}
set macro_pins {}
set clock_names {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock_report: clock $clock_name has [llength $sources] sources, one expected"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_report: clock $clock_name has no port net"
  }
  lappend clock_names $clock_name
  walk $clock_name [$port getNet] 0 ""
}
set wire_total 0.0
foreach key [dict keys $levels] {
  if {[lindex $key 2] eq "wire_cap"} {
    set wire_total [expr {$wire_total + [dict get $levels $key]}]
  }
}
if {$wire_total <= 0} {
  error "clock_report: the clock nets carry no wire capacitance on $wires"
}
if {[llength $others]} {
  error "clock_report: [llength $others] clock net loads are neither buffers, gates, registers nor macros: [lrange $others 0 9]"
}

# Timing at the corner
# Wire capacitance is scaled to the corner as sign-off scales it, and the
# arrivals and slacks below are read on those wires.
set scale [expr {[dict exists $corner_scales $corner] ? [dict get $corner_scales $corner] : 1.0}]
if {$routed} {
  set file [open $spef_file]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "clock_report: no C_UNIT line in $spef_file"
  }
  set file [open $spef_file w]
  puts -nonewline $file $text
  close $file
  read_spef $spef_file
} else {
  corner_wire_rc $platform [list "" $scale]
  estimate_parasitics -placement
}
foreach name [dict keys $gates] {
  dict set gates $name arrival [pin_arrival [dict get $gates $name pin]]
  dict set gates $name sink_arrivals [lmap pin [dict get $gates $name sink_pins] {pin_arrival $pin}]
}
set ungated [lmap entry $ungated {lreplace $entry 2 2 [pin_arrival [lindex $entry 2]]}]
set macro_arrivals [lmap entry $macro_pins {list [lindex $entry 0] [pin_arrival [lindex $entry 1]]}]

# Common path pessimism removal
# The worst slacks with the removal on and off show how much of the clock
# paths the worst paths share. Setup is the figure to read at the slow corner,
# hold at the fast one. The typical corner is for the capacitance alone.
set crpr_slack {}
foreach enabled {1 0} {
  sta::set_crpr_enabled $enabled
  foreach check {max min} {
    set slack [worst_slack -$check]
    if {![string is double -strict $slack]} {
      error "clock_report: no worst slack for $check"
    }
    dict set crpr_slack $enabled $check $slack
  }
}
sta::set_crpr_enabled 1

proc sum {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0}]
}

proc level_value {clock stage key} {
  global levels
  set level_key [list $clock $stage $key]
  return [expr {[dict exists $levels $level_key] ? [dict get $levels $level_key] : 0}]
}

set lines {}
lappend lines "# Clock tree of $odb_file"
lappend lines "# Arrivals and slacks at the $corner corner (func), capacitance at nominal wire values, on $wires."
lappend lines "# Trunk depth counts the cells from the clock port to a gate's clock pin. Subtree depth counts"
lappend lines "# the cells from the gate, itself included, to its deepest register; the least is what a fanout"
lappend lines "# of 8 allows for that many registers. Pin capacitance is the corner's Liberty."
lappend lines "# Depth histograms read DEPTHxGATES. The mean register arrival is the one that port budgets count"
lappend lines "# from, midway between early and late; macro pins are ahead of it by their late arrival."
lappend lines ""

# Gates
set gate_names [lsort [lsearch -all -inline -not -exact [dict keys $gates] ""]]
lappend lines [format "%-8s %-72s %5s %5s %5s %5s %5s %8s %8s %8s" \
  clock gate trunk depth least regs bufs gate_ns mean_ns max_ns]
set depths {}
set least_depths {}
foreach name $gate_names {
  set gate [dict get $gates $name]
  set registers [dict get $gate registers]
  set least [expr {1 + ($registers > 1 ? int(ceil(log($registers) / log(8)) - 1) : 0)}]
  dict incr depths [dict get $gate depth]
  dict incr least_depths $least
  set arrivals [dict get $gate sink_arrivals]
  set mean [expr {[llength $arrivals] ? [sum $arrivals] / [llength $arrivals] : 0.0}]
  set latest [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : 0.0}]
  lappend lines [format "%-8s %-72s %5d %5d %5d %5d %5d %8.3f %8.3f %8.3f" \
    [dict get $gate clock] $name [dict get $gate trunk] [dict get $gate depth] $least $registers \
    [dict get $gate buffers] [dict get $gate arrival] $mean $latest]
}
lappend lines ""

# Levels
lappend lines [format "%-8s %5s %7s %8s %5s %7s %6s %6s %9s %9s %9s %9s  %s" \
  clock level buffers area_um2 gates regs macros nets pin_pf wire_pf above_pf below_pf cells]
foreach clock $clock_names {
  set stages [lsort -integer -unique [lmap key [dict keys $levels] {
    if {[lindex $key 0] ne $clock} continue
    lindex $key 1
  }]]
  foreach stage $stages {
    set cells {}
    set level_key [list $clock $stage cells]
    if {[dict exists $levels $level_key]} {
      foreach cell [lsort -unique [dict get $levels $level_key]] {
        lappend cells "[regsub {^sg13g2_} $cell {}]:[llength [lsearch -all -exact [dict get $levels $level_key] $cell]]"
      }
    }
    lappend lines [format "%-8s %5d %7d %8.1f %5d %7d %6d %6d %9.4f %9.4f %9.4f %9.4f  %s" \
      $clock $stage [level_value $clock $stage buffers] [level_value $clock $stage area] [level_value $clock $stage gates] \
      [level_value $clock $stage registers] [level_value $clock $stage macros] [level_value $clock $stage nets] \
      [level_value $clock $stage pin_cap] [level_value $clock $stage wire_cap] \
      [level_value $clock $stage above_cap] [level_value $clock $stage below_cap] [join $cells " "]]
  }
}
lappend lines ""

# Totals
# Switching power of the clock nets alone (C V^2 f at 1.2 V), without the
# cells' own internal power, as a guide to what the tree costs while idle
foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  set buffers 0
  set area 0.0
  set above 0.0
  set below 0.0
  foreach key [dict keys $levels] {
    lassign $key level_clock stage kind
    if {$level_clock ne $clock} {
      continue
    }
    switch $kind {
      buffers { incr buffers [dict get $levels $key] }
      area { set area [expr {$area + [dict get $levels $key]}] }
      above_cap { set above [expr {$above + [dict get $levels $key]}] }
      below_cap { set below [expr {$below + [dict get $levels $key]}] }
    }
  }
  set free [lsearch -all -inline -index 0 -exact $ungated $clock]
  set free_arrivals [lmap entry $free {lindex $entry 2}]
  set free_depths [lmap entry $free {lindex $entry 1}]
  set clock_gates [llength [lmap name $gate_names {
    if {[dict get $gates $name clock] ne $clock} continue
    set name
  }]]
  set registers $free_arrivals
  foreach name $gate_names {
    if {[dict get $gates $name clock] eq $clock} {
      lappend registers {*}[dict get $gates $name sink_arrivals]
    }
  }
  set mean [mean_clock_arrival $clock]
  lappend lines [format "clock_report %s: %d buffers of %.0f um2, %d gates, %d ungated registers at depth %s to %s" \
    $clock $buffers $area $clock_gates [llength $free] \
    [expr {[llength $free] ? [tcl::mathfunc::min {*}$free_depths] : "-"}] \
    [expr {[llength $free] ? [tcl::mathfunc::max {*}$free_depths] : "-"}]]
  lappend lines [format "clock_report %s: mean register arrival %.3f ns, late arrivals %.3f to %.3f ns" \
    $clock $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  set banks [lmap entry [lsearch -all -inline -index 0 -exact $macro_arrivals $clock] {expr {$mean - [lindex $entry 1]}}]
  if {[llength $banks]} {
    lappend lines [format "clock_report %s: %d macro clock pins ahead of the registers' mean by %.3f to %.3f ns" \
      $clock [llength $banks] [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
  }
  lappend lines [format "clock_report %s: capacitance above the gates %.2f pF, below %.2f pF; switching %.2f and %.2f mW at %.0f MHz" \
    $clock $above $below [expr {$above * 1.44 / $period}] [expr {$below * 1.44 / $period}] [expr {1e3 / $period}]]
}
lappend lines [format "clock_report: worst setup %.3f ns, hold %.3f ns at the %s corner; without common path pessimism removal %.3f and %.3f ns" \
  [dict get $crpr_slack 1 max] [dict get $crpr_slack 1 min] $corner [dict get $crpr_slack 0 max] [dict get $crpr_slack 0 min]]
proc histogram {counts} {
  return [join [lmap depth [lsort -integer [dict keys $counts]] {string cat $depth x [dict get $counts $depth]}] " "]
}
lappend lines "clock_report: [llength $gate_names] gates, subtree depths [histogram $depths]; least for their fanout [histogram $least_depths]"

set file [open $out_file w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  if {[string match clock_report* $line]} {
    puts $line
  }
}
