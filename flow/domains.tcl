# Power domains: PD_AO on VDD_AO, PD_CUBE on VDD_CUBE, VSS shared

set block [ord::get_db_block]

# Domain of a cell by its place in the hierarchy. Synthesis names only
# registers and wrapped cells, so the rest are "unowned" and go by what they drive.
proc owner_domain {inst} {
  set name [$inst getName]
  if {[regexp {^\\?u_(ao|iso)[./]} $name]} {
    return PD_AO
  }
  if {[regexp {^\\?u_cube[./]} $name]} {
    return PD_CUBE
  }
  if {[regexp {^spare_(ao|cube)_} $name -> domain]} {
    return [expr {$domain eq "ao" ? "PD_AO" : "PD_CUBE"}]
  }
  return unowned
}

# A clamp's data input (pin A of its gate) comes from PD_CUBE, and reaching it
# does not make a cell always-on. Spare clamps count once an ECO uses them.
proc is_clamp_data_input {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^(\\?u_iso[./]|spare_ao_)} [$inst getName]] \
    && [regexp {^sg13g2_(and|or)2_1$} [[$inst getMaster] getName]] \
    && [[$iterm getMTerm] getName] eq "A"}]
}

# True when a cell's output reaches an always-on input or an output port
proc reaches_always_on {inst} {
  global reach_memo
  if {[info exists reach_memo($inst)]} {
    return $reach_memo($inst)
  }
  set reach_memo($inst) 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set reach_memo($inst) 1
        return 1
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      switch [owner_domain $load_inst] {
        PD_AO {
          if {![is_clamp_data_input $load]} {
            set reach_memo($inst) 1
            return 1
          }
        }
        unowned {
          if {[reaches_always_on $load_inst]} {
            set reach_memo($inst) 1
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc cell_domain {inst} {
  set domain [owner_domain $inst]
  if {$domain eq "unowned"} {
    set domain [expr {[reaches_always_on $inst] ? "PD_AO" : "PD_CUBE"}]
  }
  return $domain
}

# An antenna diode ties its net to the supply of its row, so it sits in the
# domain of the net's driver. A diode to VDD_CUBE on an always-on net would
# pull that net down while PD_CUBE is off. An input port is driven by the
# neighbouring block, which stays powered, so its diodes are always-on.
proc antenna_domain {inst} {
  set net [[$inst getFirstInput] getNet]
  if {$net eq "NULL"} {
    return PD_CUBE
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return PD_AO
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [cell_domain [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getType] ne "CORE_ANTENNACELL" && ![is_clamp_data_input $iterm] \
        && [cell_domain $load] eq "PD_AO"} {
      return PD_AO
    }
  }
  return PD_CUBE
}

# Fill cells take the domain of the row they stand in
proc place_domain {inst} {
  lassign [$inst getLocation] x y
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return PD_CUBE
}

# Rows of two boxes of one domain meet, but a cell must lie within one box:
# a two-site fill cell across such an edge becomes two one-site fill cells.
proc split_fill_at_box_edges {} {
  set block [ord::get_db_block]
  set one [[ord::get_db] findMaster sg13g2_fill_1]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set split 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_fill_2"} {
      continue
    }
    set bbox [$inst getBBox]
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set x [$bbox xMin]
    set y [$bbox yMin]
    set name [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set step [$one getWidth]
    odb::dbInst_destroy $inst
    foreach half {0 1} {
      set cell [odb::dbInst_create $block $one ${name}_$half]
      $cell setOrient $orient
      $cell setLocation [expr {$x + $half * $step}] $y
      $cell setPlacementStatus $status
    }
    incr split
  }
  puts "Fill: $split two-site fill cells split at box edges"
}

# Puts every standard cell into its domain's group and ties its supply pins to
# that domain's nets. Run after each step that adds cells and before each legalization.
proc assign_domains {} {
  global reach_memo
  array unset reach_memo
  set block [ord::get_db_block]
  set supply(PD_AO) [$block findNet VDD_AO]
  set supply(PD_CUBE) [$block findNet VDD_CUBE]
  set ground [$block findNet VSS]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    switch [[$inst getMaster] getType] {
      CORE_ANTENNACELL {
        set domain [antenna_domain $inst]
      }
      CORE_SPACER {
        set domain [place_domain $inst]
      }
      default {
        set domain [cell_domain $inst]
      }
    }
    set group [$block findGroup $domain]
    set old [$inst getGroup]
    if {$old ne "NULL" && [$old getName] ne $domain} {
      $old removeInst $inst
      incr moved
    }
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    # A dont_touch cell (port buffer, clamp) refuses new connections, so the
    # mark comes off while its supply pins are tied
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {
          set net $supply($domain)
        }
        GROUND {
          set net $ground
        }
        default {
          continue
        }
      }
      if {[$iterm getNet] ne $net} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
      }
      $iterm setSpecial
    }
  }
  set ao [llength [[$block findGroup PD_AO] getInsts]]
  set cube [llength [[$block findGroup PD_CUBE] getInsts]]
  puts "Domains: $ao cells in PD_AO, $cube in PD_CUBE, $moved moved"
}

# The repair and clock tree steps find no room in rows that lie in a region, so
# the regions come off while they run. restore_regions puts them back, with
# their groups filled by assign_domains, before the next legalization.
proc lift_regions {} {
  global lifted_regions
  set block [ord::get_db_block]
  set lifted_regions {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend lifted_regions [list [$region getName] [$region getRegionType] $boxes]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

proc restore_regions {} {
  global lifted_regions
  set block [ord::get_db_block]
  foreach entry $lifted_regions {
    lassign $entry name type boxes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
  }
  assign_domains
}

# Regions, groups and supply nets, made once at the floorplan
if {[$block findRegion PD_AO] eq "NULL"} {
  set core [$block getCoreArea]
  set lx [$core xMin]
  set ly [$core yMin]
  set ux [$core xMax]
  set uy [$core yMax]
  set row [expr {round($row_height * $dbu)}]
  set halo [expr {round($bank_halo * $dbu)}]

  # Center gaps between the bank halves, from the placed banks
  set bank_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
      set box [$inst getBBox]
      lappend bank_edges [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set bank_edges [lsort -integer -index 0 $bank_edges]
  # Box edges across rows stand on site boundaries, so that the rows of two
  # boxes of one domain meet and fill closes them. An empty site between two
  # rows' ends would leave the implants of the cells on either side closer than
  # the kit's pSD spacing. Each edge moves away from the bank beside it, out of
  # the bank's halo.
  set site_step [expr {round($site_width * $dbu)}]
  proc on_site {x lx site rounding} {
    set sites [tcl::mathfunc::$rounding [expr {double($x - $lx) / $site}]]
    return [expr {$lx + int($sites) * $site}]
  }
  set gap_x0 [on_site [expr {[lindex $bank_edges 2 1] + $halo}] $lx $site_step ceil]
  set gap_x1 [on_site [expr {[lindex $bank_edges 3 0] - $halo}] $lx $site_step floor]
  set north_band [expr {[lindex $bank_edges 0 2] - $halo}]
  set north_band [expr {$ly + (($north_band - $ly) / $row) * $row}]
  set south_band [expr {$ly + ($uy - $north_band)}]

  # Always-on shapes: west region, corridors along both core edges, pockets in the gaps
  # Each pocket takes the corridor beside it, so that the grid can treat every box on its own.
  set ao_x [on_site [expr {$lx + round($ao_width * $dbu)}] $lx $site_step floor]
  set corridor [expr {$corridor_rows * $row}]
  set south_pocket [expr {$ly + $corridor + 12 * $row}]
  set north_pocket [expr {$uy - $corridor - 2 * $row}]
  set always_on_boxes [list \
    [list $lx $ly $ao_x $uy] \
    [list $ao_x $ly $gap_x0 [expr {$ly + $corridor}]] \
    [list $gap_x0 $ly $gap_x1 $south_pocket] \
    [list $gap_x1 $ly $ux [expr {$ly + $corridor}]] \
    [list $ao_x [expr {$uy - $corridor}] $gap_x0 $uy] \
    [list $gap_x0 $north_pocket $gap_x1 $uy] \
    [list $gap_x1 [expr {$uy - $corridor}] $ux $uy]]

  # Switched shapes: the center band and what the pockets leave of the gaps
  # A vertical domain edge would join two supplies' rails, so PD_CUBE starts six
  # sites east of PD_AO. Above and below the pockets one row is left empty,
  # because the grid generator can't strap a rail that two domains share.
  set domain_gap [expr {round(6 * $site_width * $dbu)}]
  set switched_boxes [list \
    [list [expr {$ao_x + $domain_gap}] $south_band $ux $north_band] \
    [list $gap_x0 [expr {$south_pocket + $row}] $gap_x1 $south_band] \
    [list $gap_x0 $north_band $gap_x1 [expr {$north_pocket - $row}]]]

  foreach {name boxes} [list PD_AO $always_on_boxes PD_CUBE $switched_boxes] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
  }

  foreach net {VDD_AO VDD_CUBE VSS} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  }
  assign_domains
}
