# Floorplan of gyantse_rcw: outline, macros, power domains, rows, tracks and pins

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)

# Design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
corner_wire_rc $platform [list "" [dict get $corner_scales slow]]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bank row sizes
set bank_width 784.48
set bank_height 191.34
set bank_halo 5.0
set row_height 3.78
set site_width 0.48

# West PD_AO region: u_ao, its clamps and scan flops, about 25,000 um2 at
# half density over the full height, plus the west port buffers
set ao_width 80.0

# Center gap: 206 read port pins at about 1 um, the read clamps and output
# buffers south, the sample stream pins north (at least 150 um)
set center_gap 200.0

# Core width: west region, six banks, center gap, a halo west of each bank
set core_width [expr {$ao_width + 6 * $bank_width + $center_gap + 5 * $bank_halo}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Core height from 50% utilization: macros 12 x 150,102.4 um2 plus the first
# synthesis's cell area (2,241,622 um2 less the macros), rounded up to even rows
set macro_area [expr {12 * $bank_width * $bank_height}]
set cell_area 440394.0
set core_height [expr {2.0 * ($macro_area + $cell_area) / $core_width}]
set core_rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_height [expr {$core_rows * $row_height}]

# Die: pins on its edge, a margin of whole sites and rows around the core
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 follow the sites and rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Banks
# Group g and slice s come from the bank's place in the netlist. Groups 0 and 1
# face south from the north row, groups 2 and 3 north from the south row.
set corridor_rows 3
set west_bank_x [expr {$margin_x + $ao_width + $bank_halo}]
set east_bank_x [expr {$west_bank_x + 3 * $bank_width + 2 * $bank_halo + $center_gap}]
set north_bank_y [expr {$margin_y + $core_height - $corridor_rows * $row_height - $bank_halo - $bank_height}]
set south_bank_y [expr {$margin_y + $corridor_rows * $row_height + $bank_halo}]
set bank_pitch [expr {$bank_width + $bank_halo}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  regexp {_g(\d+)_s(\d+)} [$inst getName] -> group slice
  if {$group % 2 == 0} {
    set x [expr {$west_bank_x + (2 - $slice) * $bank_pitch}]
  } else {
    set x [expr {$east_bank_x + $slice * $bank_pitch}]
  }
  if {$group < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $north_bank_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_bank_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Power domains
source $flow_dir/domains.tcl

# Rows of each domain
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set count 0
  foreach box [$region getBoundaries] {
    set x0 [expr {[$core xMin] + int(ceil(double([$box xMin] - [$core xMin]) / $site_dbu)) * $site_dbu}]
    set sites [expr {([$box xMax] - $x0) / $site_dbu}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$site getHeight]} {
      set index [expr {($y - [$core yMin]) / [$site getHeight]}]
      set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
      odb::dbRow_create $block "[$region getName]_[incr count]" $site $x0 $y $orient HORIZONTAL $sites $site_dbu
    }
  }
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Pins
set gap_left [expr {$west_bank_x + 3 * $bank_width + 2 * $bank_halo + 10}]
set gap_right [expr {$east_bank_x - 10}]
set_io_pin_constraint -region top:$gap_left-$gap_right \
  -pin_names [get_ports {clk rst_n rfft_*}]
set_io_pin_constraint -region bottom:$gap_left-$gap_right \
  -pin_names [get_ports {dop_*}]
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {axi_clk axi_rst_n s_axi_* pwr_* scan_*}]
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} \
  -exclude right:* -exclude top:0-$gap_left -exclude top:$gap_right-$die_width \
  -exclude bottom:0-$gap_left -exclude bottom:$gap_right-$die_width

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
