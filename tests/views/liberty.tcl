# Liberty model of gyantse_rcw read as a top would, against the routed block's own port figures

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set work $::env(WORK_DIR)
set label "liberty $corner"
set problems 0

# A model figure may differ from the routed block's by 3% of the figure plus 25 ps,
# half the hold uncertainty, for figures near zero
set tolerance_share 0.03
set tolerance_floor 0.025

proc problem {text} {
  global problems label
  incr problems
  puts "$label: MISMATCH $text"
}

# Routed block's figures, from the netlist session of the same corner
set own {}
set figures_file [open $::env(FIGURES_FILE)]
foreach line [split [read $figures_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set own [lindex $line 0] [list direction {*}[lrange $line 1 end]]
}
close $figures_file

# Library and its nominal conditions
set lib_file $views/gyantse_rcw_${corner}.lib
set handle [open $lib_file]
set lib_text [read $handle]
close $handle
if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
  error "corner name $corner gives no voltage and temperature"
}
set voltage "$volts.$decimals"
set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
regexp {library\s*\(\s*(\S+?)\s*\)} $lib_text -> library_name
regexp {nom_voltage\s*:\s*([-\d.]+)} $lib_text -> nom_voltage
regexp {nom_temperature\s*:\s*([-\d.]+)} $lib_text -> nom_temperature
puts "$label: library $library_name, nominal $nom_voltage V and $nom_temperature C"
if {$library_name ne "gyantse_rcw_$corner" || $nom_voltage != $voltage || $nom_temperature != $temperature} {
  problem "library $library_name at $nom_voltage V and $nom_temperature C is not the $corner view"
}

read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $lib_file
set cell [get_lib_cells gyantse_rcw_${corner}/gyantse_rcw]

# Probe top with one instance of the block and every pin on a port of its own
set buses {}
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base [get_property $pin direction]
    lappend bits $name
  } elseif {![dict exists $directions $name]} {
    dict set directions $name [get_property $pin direction]
  }
}
dict for {name direction} $directions {
  if {![dict exists $buses $name]} { lappend bits $name }
}
foreach name $bits {
  if {![dict exists $own $name]} { problem "$name is a pin of the model and not a port of the netlist" }
}
dict for {name entry} $own {
  if {$name ni $bits} { problem "$name is a port of the netlist and not a pin of the model" }
}
puts "$label: [llength [lsort -unique $bits]] pins in the model, [dict size $own] ports in the netlist"
set declarations {}
set connections {}
dict for {name direction} $directions {
  if {[dict exists $buses $name]} {
    set indices [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
file mkdir $work
set probe_file $work/probe_${corner}.v
set handle [open $probe_file w]
puts $handle "module views_probe ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  gyantse_rcw u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $probe_file
link_design views_probe

# Clocks, drivers, loads and OCV as the block's own SDC has them in func
create_clock -name core_clk -period 6.667 [get_ports clk]
create_clock -name axi_clk -period 13.334 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set clock_of_pin {clk core_clk axi_clk axi_clk}
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Arcs of every pin
set census {}
foreach clock_pin {clk axi_clk} {
  set roles {}
  foreach edge [get_timing_edges -from [get_pins u_block/$clock_pin]] {
    set to [get_name [$edge to_pin]]
    set role [$edge role]
    dict set roles $role 1
    dict lappend census $to $role $clock_pin
  }
  foreach role {period width {Reg Clk to Q} setup hold} {
    if {![dict exists $roles $role]} { problem "clock pin $clock_pin has no $role arc" }
  }
  puts "$label: clock pin $clock_pin has arcs [lsort [dict keys $roles]]"
}

# External delays of 0 on the port's own clock, so that each path shows the model's figure
set modelled {}
set untimed {}
dict for {name entry} $own {
  set direction [dict get $entry direction]
  if {$direction eq "clock"} continue
  set arcs [expr {[dict exists $census $name] ? [dict get $census $name] : {}}]
  set clocks {}
  foreach side {max min} {
    if {[dict exists $entry $side]} { lappend clocks [lindex [dict get $entry $side] 2] }
  }
  if {"path_delay" in $clocks || ![llength $clocks]} {
    set clocks [lmap {role pin} $arcs { dict get $clock_of_pin $pin }]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  set found [lsort -unique [lmap {role pin} $arcs { set role }]]
  set timed [expr {[dict exists $entry max] || [dict exists $entry min]}]
  if {!$timed} {
    if {[llength $found]} { problem "$name has arcs {$found} but no timed path in the routed block" }
    lappend untimed "$name ([dict get $entry loads] loads)"
    continue
  }
  foreach role $wanted {
    set side [expr {$role eq "hold" ? "min" : "max"}]
    if {[dict exists $entry $side] && $role ni $found} { problem "$name has no $role arc" }
  }
  if {$direction eq "output" && ![dict exists $entry min] && [dict exists $entry max]} {
    problem "$name has no early path in the routed block"
  }
  lappend modelled $name
  set add {}
  foreach clock $clocks {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock {*}$add [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock {*}$add [get_ports $name]
    }
    set add -add_delay
  }
}
puts "$label: [llength $modelled] ports timed in both, [llength $untimed] with no timed path in either"
puts "$label: no timed path: [join $untimed {, }]"

# Port figures through the model, worked out as in the netlist session
proc model_figure {name direction side} {
  if {$direction eq "input"} {
    set end [lindex [find_timing_paths -from [get_ports $name] -path_delay $side] 0]
  } else {
    set end [lindex [find_timing_paths -to [get_ports $name] -path_delay $side] 0]
  }
  if {$end eq "" || [$end is_unconstrained]} { return "" }
  set arrival [$end data_arrival_time]
  if {$direction eq "output"} { return [sta::time_sta_ui $arrival] }
  set through [expr {$arrival - [[[$end path] start_path] arrival]}]
  if {$side eq "max"} {
    return [sta::time_sta_ui [expr {$through + [$end margin] - [$end target_clk_delay]}]]
  }
  return [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end margin] - $through}]]
}

proc group_of {name} {
  foreach {pattern group} {rfft_* sample dop_* read s_axi_* axi pwr_* power scan_* scan} {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}

set summary {}
set output_arrivals {}
foreach name $modelled {
  set entry [dict get $own $name]
  set direction [dict get $entry direction]
  foreach side {max min} {
    if {![dict exists $entry $side]} continue
    lassign [dict get $entry $side] own_value own_slack clock
    set value [model_figure $name $direction $side]
    if {$value eq ""} {
      problem "$name has no $side path through the model"
      continue
    }
    set kind [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "late output" : "early output")}]
    set difference [expr {$value - $own_value}]

    # The SDC bounds each reset from its port, without the clock's latency, and the model
    # has a plain setup arc in its place, so the two are listed and not compared.
    if {$clock eq "path_delay"} {
      puts [format "%s: %s is a reset, %.4f ns setup in the model against %.4f ns used of its one-period bound" \
        $label $name $value $own_value]
      continue
    }
    if {$kind eq "late output"} { lappend output_arrivals $value }

    # Slack that a top reads with the same budgets, from the routed slack and the difference
    if {$kind eq "early output"} {
      set model_slack [expr {$own_slack + $difference}]
    } else {
      set model_slack [expr {$own_slack - $difference}]
    }
    set allowed [expr {$tolerance_share * abs($own_value) + $tolerance_floor}]
    if {abs($difference) > $allowed} {
      problem [format "%s %s %.4f ns in the model, %.4f ns in the routed block" $name $kind $value $own_value]
    }
    if {$model_slack < 0} {
      problem [format "%s %s slack %.4f ns through the model" $name $kind $model_slack]
    }

    set key [list [group_of $name] $kind]
    set previous [expr {[dict exists $summary $key] ? [dict get $summary $key] : {0 0 1e9 1e9 0}}]
    lassign $previous count worst own_worst model_worst largest
    dict set summary $key [list [incr count] [expr {max($worst, abs($difference))}] \
      [expr {min($own_worst, $own_slack)}] [expr {min($model_worst, $model_slack)}] \
      [expr {abs($difference) > abs($largest) ? $difference : $largest}]]
  }
}

puts [format "%-8s %-15s %5s %11s %11s %11s" group figure ports "difference" "own slack" "model slack"]
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] count worst own_worst model_worst largest
  puts [format "%-8s %-15s %5d %+11.4f %11.4f %11.4f" {*}$key $count $largest $own_worst $model_worst]
}
set sorted [lsort -real $output_arrivals]
puts [format "%s: median latest clock-to-output %.4f ns over %d outputs" $label [lindex $sorted [expr {[llength $sorted] / 2}]] [llength $sorted]]

if {$problems} {
  puts "$label: FAIL, $problems mismatches"
  exit 1
}
puts "$label: PASS"
