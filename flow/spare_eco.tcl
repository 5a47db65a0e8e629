# Metal-only ECO: spare cells rewired from a change list, then the touched nets routed again

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set start $::env(ECO_START)
set change_list $::env(ECO_LIST)
set out $::env(ECO_DIR)

define_corners slow fast
read_db $start/final.odb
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
set_thread_count $::env(NUM_CORES)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
puts "ECO: $change_list on $start/final.odb"

# Cells and wires as they stand
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [$wire count] [[$wire getBBox] ll] [[$wire getBBox] ur]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_shape $net]
  }
}

global_route -start_incremental

# Change list
# Every line is checked as it is applied, and the first refusal stops the
# stage before anything is routed or written.
proc refuse {number line reason} {
  error "ECO: line $number refused, $reason: $line"
}

# dont_touch guards the spares and their tie nets against the repair steps, and
# the database refuses to rewire them under it, so each edit lifts it and puts it back.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_guard [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_guard [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guard
  }
  if {$net ne "NULL"} {
    set net_guard [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_guard
  }
  $inst setDoNotTouch $inst_guard
}

set file [open $change_list]
set lines [split [read $file] "\n"]
close $file

set touched_nets [dict create]
set touched_cells [dict create]
set created {}
set number 0
foreach line $lines {
  incr number
  regsub {#.*$} $line "" text
  set words [regexp -all -inline {\S+} $text]
  if {[llength $words] == 0} {
    continue
  }
  set edit [lindex $words 0]
  if {$edit ni {net connect disconnect}} {
    refuse $number $line "the stage only makes nets and connects or disconnects pins, since no cell may be added, moved, resized or removed"
  }
  set arguments [dict get {net 2 connect 4 disconnect 3} $edit]
  if {[llength $words] != $arguments} {
    refuse $number $line "$edit takes [expr {$arguments - 1}] names"
  }

  if {$edit eq "net"} {
    set name [lindex $words 1]
    if {[$block findNet $name] ne "NULL"} {
      refuse $number $line "net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    lappend created $net
    dict set touched_nets $name $net
    continue
  }

  lassign $words edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number $line "no instance $inst_name, and the stage adds none"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number $line "[[$inst getMaster] getName] has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    refuse $number $line "$pin_name is a supply pin"
  }
  set spare [string match spare_* $inst_name]
  set old [$iterm getNet]

  if {$edit eq "disconnect"} {
    if {$old eq "NULL"} {
      refuse $number $line "$inst_name/$pin_name is open"
    }
    rewire $iterm NULL
    dict set touched_nets [$old getName] $old
    dict set touched_cells $inst_name $inst
    continue
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    refuse $number $line "no net $net_name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    refuse $number $line "$net_name is a supply net"
  }
  # New logic comes from spare cells only, so only they may drive a net here
  if {[$iterm isOutputSignal] && !$spare} {
    refuse $number $line "$inst_name is no spare cell, so it may not drive a new net"
  }
  if {$old ne "NULL"} {
    if {!($spare && [string match spare_*_tie_* [$old getName]])} {
      refuse $number $line "$inst_name/$pin_name is on [$old getName], so disconnect it first"
    }
    dict set touched_nets [$old getName] $old
  }
  rewire $iterm $net
  dict set touched_nets $net_name $net
  dict set touched_cells $inst_name $inst
}

# Every touched pin and net whole again
dict for {name inst} $touched_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "ECO: input $name/[[$iterm getMTerm] getName] left open"
    }
  }
}
dict for {name net} $touched_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 && $loads > 0} {
    error "ECO: net $name has $drivers drivers"
  }
  if {$drivers + $loads == 0} {
    error "ECO: net $name is left without pins"
  }
  if {$loads == 0 && [lsearch -exact $created $net] >= 0} {
    error "ECO: new net $name has no load"
  }
}
set spares_used [llength [lsearch -all [dict keys $touched_cells] spare_*]]
puts "ECO: [llength $created] nets made, [dict size $touched_nets] nets and\
  [dict size $touched_cells] cells touched, $spares_used of them spare cells"

# Reroute
# The touched nets lose their wires and the router joins them again around the
# wires that stay. It may still shift a neighbour's wire to make room, which
# stays a metal-only change. Antennas must be cured by metal alone, because a
# diode or repeater would be a new cell, and the make rule gives the router's
# option for that in DETAILED_ROUTE_ARGS.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 {*}$route_args \
  -output_drc $out/eco_drc.rpt

# Routed checks
set failures {}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend moved "$name added"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $cells_before $name]} {
    lappend moved "$name [dict get $cells_before $name] -> $now"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend moved "$name removed"
}
puts "ECO: [llength $moved] cells added, removed, resized or moved"
foreach change [lrange $moved 0 19] {
  puts "  $change"
}
if {[llength $moved] > 0} {
  lappend failures "cells changed"
}
check_placement -verbose

set markers 0
set unread 0
if {[file exists $out/eco_drc.rpt]} {
  set file [open $out/eco_drc.rpt]
  set report [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $report]
  if {$markers == 0 && [string trim $report] ne ""} {
    set unread 1
  }
}
puts "ECO: router DRC markers $markers"
if {$markers > 0 || $unread} {
  lappend failures "router DRC"
}

set antenna_violations [check_antennas -report_file $out/eco_antenna.rpt]
puts "ECO: antenna violations $antenna_violations"
if {$antenna_violations != 0} {
  lappend failures antennas
}

# Wires of other nets
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched_nets $name]} {
    continue
  }
  if {![dict exists $wires_before $name] || [wire_shape $net] ne [dict get $wires_before $name]} {
    lappend rerouted $name
  }
}
set file [open $out/eco_nets.txt w]
puts $file "# touched by the change list"
puts $file [join [lsort [dict keys $touched_nets]] "\n"]
puts $file "# other nets whose wires the router changed"
puts $file [join [lsort $rerouted] "\n"]
close $file
puts "ECO: wires changed on [dict size $touched_nets] touched nets and [llength $rerouted] others"

if {[llength $failures] > 0} {
  write_db $out/rejected.odb
  error "ECO: rejected ([join $failures {, }]); the database is in $out/rejected.odb"
}

# Saved ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing after the ECO
extract_modes $platform $out
report_modes
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $out/eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 \
  > $out/eco_hold.rpt

# Paths through the rewired spares: setup at the slow corner, hold at the fast one
close [open $out/eco_paths.rpt w]
dict for {name inst} $touched_cells {
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      report_checks -through $pin -path_delay max -corner slow -fields {cap slew} -digits 3 >> $out/eco_paths.rpt
      report_checks -through $pin -path_delay min -corner fast -fields {cap slew} -digits 3 >> $out/eco_paths.rpt
    }
  }
}
report_design_area
