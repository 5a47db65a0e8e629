# Placement: scan flops, global placement, scan chains, repair, legalization

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

read_db $::env(RESULTS_DIR)/2_pdn.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
corner_wire_rc $platform [list "" [dict get $corner_scales slow]]
source $flow_dir/domains.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops
# The scan twin has two more pins, so each flop is made anew under its own name.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "Scan: $swapped flops swapped"

# Spare cells
source $flow_dir/spares.tcl

# Registers placed by query
# The isolation enable must reach the read port's clamps within the port's output
# budget, which a 2.4 mm wire from the west region missed at 150 MHz. The other
# clamps have more: an axi_clk period, the scan budget, or the sample port's wider
# output budget 0.9 mm north for rfft_ready. A read request selects a
# group and loads that group's row and enable registers in the same cycle, and those
# registers have over 4 ns on to the banks. So the isolation register goes beside
# the read port pins in the south pocket, and each group's bank control registers
# into the centre gap just above it, on their own banks' side. They stay fixed
# through global placement, so that the logic around them follows.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set read_pins_x 0
set read_pins 0
foreach port [$block getBTerms] {
  if {[string match dop_* [$port getName]]} {
    incr read_pins_x [[$port getBBox] xCenter]
    incr read_pins
  }
}
set read_port_x [expr {$read_pins_x / $read_pins}]

set gap_west [$core xMin]
set gap_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] < $read_port_x && [$box xMax] > $gap_west} {
      set gap_west [$box xMax]
    }
    if {[$box xMin] > $read_port_x && [$box xMin] < $gap_east} {
      set gap_east [$box xMin]
    }
  }
}

set placed_by_query {}
set isolate [$block findInst {u_ao.u_power.isolate_state$_DFF_P_}]
if {$isolate eq "NULL"} {
  error "Placement: no isolation register"
}
$isolate setLocation $read_port_x [expr {[$core yMin] + round(20 * $dbu)}]
lappend placed_by_query $isolate

set controls 0
foreach inst [$block getInsts] {
  if {[regexp {^u_cube\.u_banks\.bank_(row|enable|write|read)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    set group [expr {$kind eq "row" ? $index / 9 : $index}]
    set x [expr {$group % 2 == 0 ? $gap_west + round(40 * $dbu) : $gap_east - round(40 * $dbu)}]
    $inst setLocation $x [expr {[$core yMin] + round(80 * $dbu)}]
    lappend placed_by_query $inst
    incr controls
  }
}
if {$controls != 48} {
  error "Placement: $controls bank control registers found, 48 expected"
}
# The status, event and self-test clamps stay in the west region with the counters,
# the result registers and the power controller that they feed, or the isolation
# register would draw them to the south pocket, away from their loads.
set west_clamps 0
foreach inst [$block getInsts] {
  if {[regexp {^\\?u_iso[./](gen_event_increment|u_clamp_cube_idle|gen_mbist_|u_clamp_mbist_)} [$inst getName]]} {
    $inst setLocation [expr {[$core xMin] + round(40 * $dbu)}] [expr {([$core yMin] + [$core yMax]) / 2}]
    lappend placed_by_query $inst
    incr west_clamps
  }
}
if {$west_clamps == 0} {
  error "Placement: no status or event clamps found"
}

foreach inst $placed_by_query {
  $inst setPlacementStatus FIRM
}
puts "Placement: isolation register, $controls bank control registers and $west_clamps clamps placed by query"

# Global placement
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_thread_count $::env(NUM_CORES)

# The corridors are kept for the buffers of AO nets: soft blockages leave
# them to the repair steps, so global placement puts u_ao in the west region.
set corridor_height [expr {round(3 * 3.78 * [$block getDefUnits])}]
foreach box [[$block findRegion PD_AO] getBoundaries] {
  if {[$box getDY] == $corridor_height} {
    [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]] setSoft
  }
}
# Timing-driven placement adds buffers outside every region, which the
# placer can't hold, so it runs on wire length and routability alone.
# The west region holds u_ao at about 59% of its area, so at a target density
# of 0.5 the placer pushed counters and result registers into the gap pockets,
# 2.5 mm from the AXI port.
global_placement -density 0.6 -routability_driven
foreach inst $placed_by_query {
  $inst setPlacementStatus PLACED
}

# Group registers at the banks' outputs
# The banks' output pins allow 64 fF and their data arrives late, so each
# register that a DOUT pin drives moves beside that pin before legalization.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inward [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set offset [expr {$inward * round(12.0 * [$block getDefUnits])}]
        [$load getInst] setLocation [$pin xMin] [expr {[$pin yMin] + $offset}]
      }
    }
  }
}

# Scan chains by location
# The clock of a flop is the port that its clock pin traces back to, through
# clock gates and buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst getFirstInput]
    }
  }
  return none
}

set chains(ao) {}
set chains(cube) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set domain [[$inst getGroup] getName]
  set clock [clock_port [$inst findITerm CLK]]
  if {$domain eq "PD_AO" && $clock eq "axi_clk"} {
    lappend chains(ao) [list $inst {*}[$inst getLocation]]
  } elseif {$domain eq "PD_CUBE" && $clock eq "clk"} {
    lappend chains(cube) [list $inst {*}[$inst getLocation]]
  } else {
    error "Scan: [$inst getName] in $domain on $clock has no chain"
  }
}

# Chain 0 takes the AO flops, and the PD_CUBE flops are cut by x into one chain
# for each other scan port, each walked in a snake over 60 um bands of y. The AO
# chain walks the west region the same way.
set cube_chains [expr {[llength [get_ports scan_in*]] - 1}]
set band [expr {60 * [$block getDefUnits]}]
proc snake {flops band} {
  set rows {}
  foreach flop [lsort -integer -index 2 $flops] {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    set forward [expr {!$forward}]
    lappend order {*}$row
  }
  return $order
}
set chain_list [list [snake $chains(ao) $band]]
set cube_flops [lsort -integer -index 1 $chains(cube)]
set per_chain [expr {int(ceil([llength $cube_flops] / double($cube_chains)))}]
for {set chain 0} {$chain < $cube_chains} {incr chain} {
  set slice [lrange $cube_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chain_list [snake $slice $band]
}

# Stitching
# A chain never ends on a synchronizer's first stage, whose output must reach
# only the second stage outside shift.
set tie_offs {}
for {set chain 0} {$chain < [llength $chain_list]} {incr chain} {
  set flops {}
  foreach entry [lindex $chain_list $chain] {
    lappend flops [lindex $entry 0]
  }
  if {[regexp {first_stage} [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }

  # A PD_CUBE chain can start millimetres from its west pin, so an always-on
  # buffer at the pin keeps that wire off the port and out of the timing models
  if {$chain > 0} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "u_ao.u_scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    [$block findGroup PD_AO] addInst $buffer
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The AO chain replaces the tie-off of scan_out[0]. A PD_CUBE chain replaces
  # the tie on its clamp's data pin, and the clamp moves to the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$chain == 0} {
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_offs [$iterm getInst]
        $iterm disconnect
      }
    }
    $port disconnect
    $port connect $previous
  } else {
    set clamp [$block findInst "u_iso.gen_scan_out\[$chain\].u_clamp.gen_low.u_cell"]
    if {$clamp eq "NULL"} {
      error "Scan: chain $chain has no clamp in u_iso"
    }
    set data [$clamp findITerm A]
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_offs [$iterm getInst]
      }
    }
    $data disconnect
    $data connect $previous
    set pin [$port getBBox]
    $clamp setLocation [$pin xMin] [$pin yMin]
    $clamp setPlacementStatus PLACED
  }
  puts "Scan: chain $chain has [llength $flops] flops, last [[lindex $flops end] getName]"
}

# The tie-off cells, and the ties behind them once they drive nothing
while {[llength $tie_offs] > 0} {
  set inst [lindex $tie_offs 0]
  set tie_offs [lrange $tie_offs 1 end]
  if {[catch {$inst getName}]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend tie_offs [$driver getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
}

# Scan enable splits at the port, so that each domain's flops get their own buffer tree
set ao_enable [odb::dbNet_create $block scan_en_ao]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] u_ao.u_scan_en_buffer]
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm X] connect $ao_enable
foreach entry $chains(ao) {
  [[lindex $entry 0] findITerm SCE] connect $ao_enable
}

# The always-on clock gates take their test enable from the same buffer, or a parked
# core would leave them on a switched driver
set ao_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_AO"} {
    [$inst findITerm SCE] connect $ao_enable
    incr ao_gates
  }
}
puts "Scan: $ao_gates always-on clock gates on scan_en_ao"
set pin [[$block findBTerm scan_en] getBBox]
$buffer setLocation [$pin xMin] [$pin yMin]
$buffer setPlacementStatus PLACED

# Repair and legalization
# Clamps stay and2_1 and or2_1, which is how the domain rule knows them, so they are
# held through this repair. They are let go again for the port buffers of the next
# step, which skip a held driver, and held once those are in.
set clamps {}
foreach inst [$block getInsts] {
  if {[regexp {^\\?u_iso[./]} [$inst getName]] && [regexp {^sg13g2_(and|or)2_1$} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend clamps $inst
  }
}
estimate_parasitics -placement
repair_design
foreach inst $clamps {
  $inst setDoNotTouch 0
}
assign_domains
detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_electrical.rpt
report_worst_slack -max
report_tns

# Routability estimate
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -allow_congestion
report_design_area

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
