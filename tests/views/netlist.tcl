# Hand-off netlist with its corner's SPEF and the SDC, one mode and corner a session, as a top would time the block alone

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set label "netlist $mode $corner"

read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[string map {m40C m55C} $corner].lib
read_verilog $views/final.v
link_design gyantse_rcw
read_spef $views/gyantse_rcw_${corner}.spef

# The SDC counts the port budgets from the mean arrival at the registers only once it
# knows that the tree is built. Without this the budgets count from the clock port.
# The SPEF is read again after the SDC's loads.
set ::clock_tree_built 1
read_sdc $views/gyantse_rcw.sdc
read_spef $views/gyantse_rcw_${corner}.spef

# Parasitics cover every net
# A driver pin on no net (a spare cell's output), or alone on its net (a spare tie
# whose inputs an ECO took over), has no parasitics to carry, so only the
# unannotated drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> listed]} {
  puts "$label: FAIL, no parasitic annotation summary"
  exit 1
}
set unannotated 0
set open_outputs 0
set loadless 0
set named 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr named
  set net [[get_pins $name] net]
  if {$net eq "NULL"} {
    incr open_outputs
  } elseif {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr loadless
    puts "$label: driver without a load $name"
  } else {
    incr unannotated
    puts "$label: unannotated driver $name"
  }
}
if {$named < $listed} {
  puts "$label: FAIL, $listed unannotated drivers reported, $named named"
  exit 1
}
puts "$label: $listed drivers without parasitics, $open_outputs of them on no net and $loadless alone on a net"

# Worst paths
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts "$label: mean arrival of $clock_name [format %.4f [mean_clock_arrival $clock_name]] ns"
}
puts [format "%s: worst setup slack %.4f ns, worst hold slack %.4f ns, setup TNS %.4f ns, %d unannotated drivers" \
  $label $setup $hold $tns $unannotated]

# Port figures for the Liberty comparison: for an input the setup and hold that the
# port sees against the clock at the block's clock pin, with the external delay taken
# back out, and for an output the latest and earliest arrival.
if {[info exists ::env(FIGURES_FILE)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set figures [open $::env(FIGURES_FILE) w]
  puts $figures "# $label, from [file normalize $views]"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      puts $figures [list $name clock]
      continue
    }
    set loads 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} { incr loads }
    }
    set entry [list $name $direction loads $loads]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
      }
      set end [lindex $ends 0]
      if {$end eq "" || [$end is_unconstrained]} continue
      set path [$end path]
      set start [$path start_path]
      set arrival [$end data_arrival_time]
      set slack [sta::time_sta_ui [$end slack]]
      if {[$end is_path_delay]} {
        set value [expr {$arrival - [$start arrival] + [$end margin]}]
        set clock path_delay
      } elseif {$direction eq "input"} {
        set through [expr {$arrival - [$start arrival]}]
        if {$side eq "max"} {
          set value [expr {$through + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $through}]
        }
        if {![regexp {[v^](?:max|min) (\S+) [v^]} [$start tag] -> clock]} {
          error "$label: no launching clock in the path from $name"
        }
      } else {
        set value $arrival
        set clock [get_name [$end target_clk]]
      }
      lappend entry $side [list [format %.4f [sta::time_sta_ui $value]] [format %.4f $slack] $clock]
    }
    puts $figures $entry
  }
  close $figures
}

if {$unannotated > 0 || $setup < 0 || $hold < 0} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
