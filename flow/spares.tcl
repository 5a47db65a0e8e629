# Spare cells: clusters placed and fixed before global placement, inputs tied low

source [file join [file dirname [file normalize [info script]]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Anchors
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc region_boxes {name} {
  set boxes {}
  foreach box [[[ord::get_db_block] findRegion $name] getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

set cube_boxes [region_boxes PD_CUBE]
set band [lindex [lsort -integer -decreasing -index 2 \
  [lmap box $cube_boxes {list {*}$box [expr {[lindex $box 2] - [lindex $box 0]}]}]] 0]
lassign $band band_x0 band_y0 band_x1 band_y1
set gap_boxes [lsearch -all -inline -not -exact $cube_boxes [lrange $band 0 3]]
set gap_x [expr {([lindex $gap_boxes 0 0] + [lindex $gap_boxes 0 2]) / 2}]
set row_dbu [um 3.78]

proc spare_anchor {domain anchor position share} {
  global band_x0 band_y0 band_x1 band_y1 gap_boxes gap_x core row_dbu
  set block [ord::get_db_block]
  switch $anchor {
    bank {
      set bank [$block findInst "u_cube.u_banks.u_bank_${position}.u_macro"]
      set box [$bank getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$bank getOrient] eq "R0"} {
        return [list $x [expr {$band_y1 - 4 * $row_dbu}]]
      }
      return [list $x [expr {$band_y0 + 2 * $row_dbu}]]
    }
    band {
      return [list [expr {$gap_x + [um $position]}] \
        [expr {round($band_y0 + $share * ($band_y1 - $band_y0))}]]
    }
    gap {
      set boxes [lsort -integer -index 1 $gap_boxes]
      set box [lindex $boxes [expr {$position eq "north" ? 1 : 0}]]
      return [list $gap_x [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    }
    west {
      set boxes [region_boxes PD_AO]
      set box [lindex [lsort -integer -index 0 $boxes] 0]
      return [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
        [expr {round([$core yMin] + $position * ([$core yMax] - [$core yMin]))}]]
    }
    corridor {
      set x [expr {round([$core xMin] + $share * ([$core xMax] - [$core xMin]))}]
      set y [expr {$position eq "north" ? [$core yMax] - 2 * $row_dbu : [$core yMin]}]
      return [list $x $y]
    }
    pocket {
      set y [expr {$position eq "north" ? [$core yMax] - 4 * $row_dbu : [$core yMin] + 4 * $row_dbu}]
      return [list $gap_x $y]
    }
  }
  error "Spares: unknown anchor $anchor"
}

# Free span in a row of the domain
# Rows are searched outward from the anchor's row, and a cluster row must lie in
# one row segment of its own region, clear of cells placed before it.
set spare_taken {}
proc spare_row {domain x y width} {
  global spare_taken
  set block [ord::get_db_block]
  set candidates {}
  foreach row [$block getRows] {
    if {![string match "${domain}_*" [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    set x0 [expr {$x - $width / 2}]
    set site [[$row getSite] getWidth]
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
    if {$x0 < [$box xMin]} {
      set x0 [$box xMin]
    }
    if {$x0 + $width > [$box xMax]} {
      set x0 [expr {[$box xMax] - $width - ($width % $site) - $site}]
      set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
    }
    if {$x0 < [$box xMin] || abs($x0 - $x) > $width + [um 50]} {
      continue
    }
    set clear 1
    foreach taken $spare_taken {
      lassign $taken ty tx0 tx1
      if {$ty == [$box yMin] && $x0 < $tx1 && $x0 + $width > $tx0} {
        set clear 0
      }
    }
    if {$clear} {
      lappend candidates [list [expr {abs([$box yMin] - $y) + abs($x0 - $x)}] $row $x0]
    }
  }
  if {[llength $candidates] == 0} {
    error "Spares: no free row for $domain near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance row x0
  lappend spare_taken [list [[$row getBBox] yMin] $x0 [expr {$x0 + $width}]]
  return [list $row $x0]
}

# Clusters
set spare_count 0
foreach cluster $spare_clusters {
  lassign $cluster name domain anchor position share flops clamps
  set masters {}
  foreach {master count} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $master
    }
  }
  for {set index 0} {$index < $flops} {incr index} {
    lappend masters $spare_flop
  }
  for {set index 0} {$index < $clamps} {incr index} {
    lappend masters $spare_clamp
  }

  # Cells, and their inputs
  set cells {}
  set inputs {}
  set resets {}
  set counts [dict create]
  foreach master $masters {
    set short [string map {sg13g2_ ""} $master]
    set index [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
    dict set counts $short [expr {$index + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_${short}_$index"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend resets $iterm
      } else {
        lappend inputs $iterm
      }
    }
  }

  # Reset inputs held high
  set tie_cells {}
  if {[llength $resets] > 0} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_high] "spare_${name}_tiehi_0"]
    set net [odb::dbNet_create $block "spare_${name}_tie_high"]
    [$tie findITerm L_HI] connect $net
    foreach iterm $resets {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend tie_cells $tie
  }

  # Other inputs held low, eight to a tie
  set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${name}_tielo_$index"]
    set net [odb::dbNet_create $block "spare_${name}_tie_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] \
        [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend tie_cells $tie
  }

  # Two rows of about equal width, ties leading each row
  set half [expr {[llength $tie_cells] / 2}]
  set order [concat [lrange $tie_cells 0 [expr {$half - 1}]] [lrange $cells 0 [expr {[llength $cells] / 2 - 1}]] \
    | [lrange $tie_cells $half end] [lrange $cells [expr {[llength $cells] / 2}] end]]
  set split [lsearch -exact $order |]
  lassign [spare_anchor $domain $anchor $position $share] x y
  foreach part [list [lrange $order 0 [expr {$split - 1}]] [lrange $order [expr {$split + 1}] end]] {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [spare_row $domain $x $y $width] row x0
    set row_y [[$row getBBox] yMin]
    foreach inst $part {
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      [$block findGroup $domain] addInst $inst
      incr x0 [[$inst getMaster] getWidth]
      incr spare_count
    }
  }
}
puts "Spares: $spare_count cells in [llength $spare_clusters] clusters"
