# LEF abstract of gyantse_rcw read as a top would, against the routed DEF

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set problems 0

proc problem {text} {
  global problems
  incr problems
  puts "lef: MISMATCH $text"
}

proc microns {value} {
  format %.2f [expr {$value / 1000.0}]
}

proc rect_text {layer box} {
  return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Abstract, with the kit's technology LEF
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/gyantse_rcw.lef
set top [ord::get_db]
set master [$top findMaster gyantse_rcw]
if {$master eq "NULL"} {
  puts "lef: FAIL, no macro gyantse_rcw in $views/gyantse_rcw.lef"
  exit 1
}

# Layout, as the flow wrote it, in a database of its own
set layout [odb::dbDatabase_create]
odb::read_lef $layout $platform/lef/sg13g2_tech.lef
odb::read_lef $layout $platform/lef/sg13g2_stdcell.lef
odb::read_lef $layout $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
odb::read_def [$layout getTech] $::env(DEF_FILE)
set block [[$layout getChip] getBlock]
set die [$block getDieArea]

# Outline
set width [$master getWidth]
set height [$master getHeight]
puts "lef: macro class [$master getType], size [microns $width] x [microns $height] um"
puts "lef: die [microns [$die xMin]] [microns [$die yMin]] to [microns [$die xMax]] [microns [$die yMax]] um"
if {[$master getType] ne "BLOCK"} { problem "class [$master getType], not BLOCK" }
if {$width != [$die dx] || $height != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
  problem "size [microns $width] x [microns $height] against the die [microns [$die dx]] x [microns [$die dy]]"
}

# Pin shapes of the abstract, keyed by port
set shapes {}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict lappend shapes [$term getName] [rect_text [[$box getTechLayer] getName] $box]
    }
  }
}

# Signal pins: edge, layers and span of each port group
set sides {
  north {{Metal2 Metal4} 2468.52 2648.52}
  south {{Metal2 Metal4} 2468.52 2648.52}
  west {Metal3 0 922.32}
}
proc expected_side {name} {
  if {$name in {clk rst_n} || [string match rfft_* $name]} { return north }
  if {[string match dop_* $name]} { return south }
  return west
}

set counts {north 0 south 0 west 0 east 0}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend drawn [rect_text [[$box getTechLayer] getName] $box]
    }
  }
  if {![dict exists $shapes $name]} {
    problem "$name is a pin of the DEF and not of the abstract"
    continue
  }
  set abstract [dict get $shapes $name]
  if {[lsort $abstract] ne [lsort $drawn]} {
    problem "$name has shapes {$abstract} in the abstract and {$drawn} in the DEF"
  } else {
    incr matched
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue

  set side [expected_side $name]
  lassign [dict get $sides $side] layers low high
  foreach shape $abstract {
    lassign $shape layer x0 y0 x1 y1
    set touches {}
    if {$y1 == [microns $height]} { lappend touches north }
    if {$y0 == 0} { lappend touches south }
    if {$x0 == 0} { lappend touches west }
    if {$x1 == [microns $width]} { lappend touches east }
    foreach edge $touches { dict incr counts $edge }
    if {$touches ne $side} {
      problem "$name at {$shape} lies on {$touches}, not on the $side edge"
    }
    if {$layer ni $layers} {
      problem "$name is on $layer, not on [join $layers { or }]"
    }
    set along [expr {$side eq "west" ? "$y0 $y1" : "$x0 $x1"}]
    if {[lindex $along 0] < $low || [lindex $along 1] > $high} {
      problem "$name at {$shape} is outside $low to $high um along the $side edge"
    }
  }
}
foreach name [dict keys $shapes] {
  if {[$block findBTerm $name] eq "NULL"} { problem "$name is a pin of the abstract and not of the DEF" }
}
puts "lef: [dict size $shapes] pins in the abstract, $matched of them matched shape for shape in the DEF"
puts "lef: signal pin shapes by edge: $counts"

# Supply taps: five TopMetal2 pins of 8 x 4 um for each net
set tap_x {511.30 1513.73 2516.16 3518.59 4521.02}
set tap_y {VDD_CUBE 442.68 VSS 462.68 VDD_AO 19.34}
dict for {net y} $tap_y {
  set term [$master findMTerm $net]
  if {$term eq "NULL"} {
    problem "no supply pin $net"
    continue
  }
  set centers {}
  foreach shape [dict get $shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "TopMetal2" || abs($x1 - $x0 - 8.0) > 0.001 || abs($y1 - $y0 - 4.0) > 0.001} {
      problem "$net tap {$shape} is not an 8 x 4 um TopMetal2 shape"
    }
    lappend centers [format %.2f [expr {($x0 + $x1) / 2}]] [format %.2f [expr {($y0 + $y1) / 2}]]
  }
  if {[lsort -real [dict keys $centers]] ne $tap_x || [lsort -unique [dict values $centers]] ne [list $y]} {
    problem "$net taps centered at {$centers}, not at x {$tap_x} and y $y"
  }
  puts "lef: $net [$term getSigType], [llength [dict get $shapes $net]] taps at y $y"
}

# Obstructions of the abstract, by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [dict keys $obstructions] {
  puts "lef: obstruction on $layer: [llength [dict get $obstructions $layer]] rectangles"
}

proc covered {obstructions layer x0 y0 x1 y1} {
  if {![dict exists $obstructions $layer]} { return 0 }
  foreach rect [dict get $obstructions $layer] {
    lassign $rect a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} { return 1 }
  }
  return 0
}

# Banks: every signal layer is closed over each of them
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr banks
  set box [$inst getBBox]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![covered $obstructions $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      problem "bank [$inst getName] is open on $layer"
    }
  }
}
puts "lef: $banks banks in the DEF, each checked for obstruction on Metal1 to Metal5"
if {$banks != 12} { problem "$banks banks in the DEF, not 12" }

# Power grid: every special wire of the three supplies lies under an obstruction
foreach net {VDD_AO VDD_CUBE VSS} {
  set per_layer {}
  set open 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      dict incr per_layer $layer
      if {[covered $obstructions $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} continue
      incr open
      if {$open <= 5} { problem "$net wire [rect_text $layer $wire] lies under no obstruction" }
    }
  }
  if {$open > 5} { problem "$net has [expr {$open - 5}] more wires under no obstruction" }
  puts "lef: $net grid wires by layer: $per_layer"
}

# Pin access: the block placed alone in a probe top, every signal pin on a net of its own.
# The offset of 100.8 um is a whole number of the kit's 0.48 um vertical and 0.42 um
# horizontal track pitches, so the kit's default tracks run through the pins.
set chip [odb::dbChip_create $top [$top getTech]]
set probe [odb::dbBlock_create $chip probe]
set outline [odb::new_Rect 0 0 [expr {$width + 201600}] [expr {$height + 201600}]]
$probe setDieArea $outline
$probe setCoreArea $outline
set inst [odb::dbInst_create $probe $master u_block]
$inst setLocation 100800 100800
$inst setPlacementStatus FIRM
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  [$inst findITerm [$term getName]] connect [odb::dbNet_create $probe net_[$term getName]]
}
make_tracks
pin_access
set reached 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set points 0
  foreach mpin [$term getMPins] {
    foreach list [$mpin getPinAccess] { incr points [llength $list] }
  }
  if {$points} {
    incr reached
  } else {
    problem "the router finds no access point on [$term getName]"
  }
}
puts "lef: the router reaches $reached signal pins of the block placed in a probe top"

if {$problems} {
  puts "lef: FAIL, $problems mismatches"
  exit 1
}
puts "lef: PASS"
