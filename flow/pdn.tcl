# Power grid: VDD_CUBE and VSS over PD_CUBE and the banks, VDD_AO and VSS over PD_AO

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Bank supplies
add_global_connection -net VDD_CUBE -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_CUBE -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

# PD_CUBE grid: rails, TopMetal1 straps, Metal5 over the banks
set_voltage_domain -name CORE -power VDD_CUBE -ground VSS
define_pdn_grid -name cube -voltage_domains CORE
add_pdn_stripe -grid cube -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid cube -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid cube -layers {Metal1 TopMetal1}

define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# PD_AO grid, one box at a time
# The grid generator takes a single box per domain, so each PD_AO box gets a
# scratch region of its own for this step only.
set scratch_regions {}
foreach box [[$block findRegion PD_AO] getBoundaries] {
  set name PD_AO_[llength $scratch_regions]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend scratch_regions $region
  set_voltage_domain -name $name -region $name -power VDD_AO -ground VSS
  define_pdn_grid -name $name -voltage_domains $name
  add_pdn_stripe -grid $name -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid $name -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
  add_pdn_connect -grid $name -layers {Metal1 TopMetal1}
}
pdngen
foreach region $scratch_regions {
  odb::dbRegion_destroy $region
}

# TopMetal2 straps east to west over the whole core length
# Each corridor carries a VDD_AO and a VSS strap, PD_CUBE pairs fill the band
# between them. They join the TopMetal1 straps below in a second pass.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set strap_width [expr {round(4.0 * $dbu)}]
set corridor [expr {round(3 * 3.78 * $dbu)}]
proc add_strap {net y} {
  global block topmetal2 core strap_width
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire $topmetal2 [$core xMin] [expr {$y - $strap_width / 2}] \
    [$core xMax] [expr {$y + $strap_width / 2}] STRIPE
}
set edge_offset [expr {round(2.0 * $dbu)}]
set corridor_offset [expr {round(8.0 * $dbu)}]
add_strap VSS [expr {[$core yMin] + $edge_offset}]
add_strap VDD_AO [expr {[$core yMin] + $corridor_offset}]
add_strap VSS [expr {[$core yMax] - $edge_offset}]
add_strap VDD_AO [expr {[$core yMax] - $corridor_offset}]
set strap_pitch [expr {round(40.0 * $dbu)}]
set band_bottom [expr {[$core yMin] + $corridor + $strap_pitch / 2}]
set band_top [expr {[$core yMax] - $corridor - $strap_pitch / 4}]
for {set y $band_bottom} {$y + $strap_pitch / 2 < $band_top} {incr y $strap_pitch} {
  add_strap VDD_CUBE $y
  add_strap VSS [expr {$y + $strap_pitch / 2}]
}

pdngen -reset
set_voltage_domain -name CORE -power VDD_CUBE -ground VSS -secondary_power VDD_AO
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {TopMetal1 TopMetal2}
pdngen

# Supply taps: five a net along the long axis, on its TopMetal2 straps near the middle
# They are the block's supply pins and the sources of the IR analysis.
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD_CUBE VSS VDD_AO} {
  set supply [$block findNet $net]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set best ""
  foreach wire [$supply getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$shape getDX] < [$core dx] / 2} {
        continue
      }
      set distance [expr {abs([$shape yCenter] - $middle)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$shape yCenter]]
      }
    }
  }
  set y [lindex $best 1]
  set term [odb::dbBTerm_create $supply $net]
  $term setSpecial
  $term setSigType [$supply getSigType]
  $term setIoType INOUT
  set points {}
  for {set tap 0} {$tap < 5} {incr tap} {
    # On a 10 nm step, so that the pin shapes keep to the 5 nm drawing grid
    set x [expr {10 * round(([$core xMin] + ($tap + 0.5) * [$core dx] / 5.0) / 10.0)}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $topmetal2 [expr {$x - $strap_width}] [expr {$y - $strap_width / 2}] \
      [expr {$x + $strap_width}] [expr {$y + $strap_width / 2}]
    $pin setPlacementStatus FIRM
    lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

check_power_grid -net VDD_CUBE
check_power_grid -net VDD_AO
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
