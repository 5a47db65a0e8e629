# Layout picture from a DEF, optionally with the placement density map

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Cells, regions and pins, without wires
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Misc/Regions true}
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 1200 {*}$options $::env(PICTURE_PNG)
