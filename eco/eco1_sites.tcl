# Free sites in the rows of a placed and filled block, for cells that an ECO
# adds or resizes

# Cells of each row, by the row's lower edge
# Macros block every row they cover, with their halo. Fill can give way.
proc index_rows {block} {
  global row_list row_cells region_boxes fill_masters
  set dbu [$block getDbUnitsPerMicron]
  set fill_masters $::env(FILL_CELLS)
  set row_list {}
  array unset row_cells
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] x y
    lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $x [$row getSpacing] [$row getOrient]]
    set row_cells([$box yMin]) {}
  }
  set row_list [lsort -integer -index 0 $row_list]

  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set row_height [expr {[lindex $row_list 0 1] - [lindex $row_list 0 0]}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {![$master isBlock]} {
      lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName] [expr {[$master getName] in $fill_masters}]]
      continue
    }
    set cell [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$inst getName] 0]
    foreach y [array names row_cells] {
      if {$y + $row_height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        lappend row_cells($y) $cell
      }
    }
  }

  set region_boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
}

# The region group that a box lies in: "" outside every region, "split"
# across a region's edge
proc region_of {x0 y0 x1 y1} {
  global region_boxes
  foreach box $region_boxes {
    lassign $box bx0 by0 bx1 by1 group
    if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return $group
    }
    return split
  }
  return ""
}

# Nearest legal place for a master to the point, on a site of a row where
# it overlaps only fill, as {x y orient group cost}
proc find_site {master tx ty} {
  foreach reach {10 40} {
    set site [search_rows $master $tx $ty [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]]
    if {$site ne ""} {
      return $site
    }
  }
  return ""
}

proc search_rows {master tx ty reach} {
  global row_list row_cells
  set width [$master getWidth]
  set wires [low_wires [expr {$tx - $reach}] [expr {$ty - $reach}] [expr {$tx + $reach}] [expr {$ty + $reach}]]
  set best ""
  foreach row $row_list {
    lassign $row y0 y1 row_x0 row_x1 origin pitch orient
    set dy [expr {abs(($y0 + $y1) / 2 - $ty)}]
    if {$dy > $reach || $y1 - $y0 != [$master getHeight]} continue
    set lo [expr {max($row_x0, $tx - $reach)}]
    set hi [expr {min($row_x1, $tx + $reach)}]
    set blocked {}
    foreach cell $row_cells($y0) {
      lassign $cell x0 x1 name fill
      if {!$fill && $x1 > $lo && $x0 < $hi} {
        lappend blocked [list $x0 $x1]
      }
    }
    foreach shape $wires {
      lassign $shape x0 shape_y0 x1 shape_y1
      if {$shape_y1 > $y0 && $shape_y0 < $y1 && $x1 > $lo && $x0 < $hi} {
        lappend blocked [list $x0 $x1]
      }
    }
    lappend blocked [list $hi $hi]
    set start $lo
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval x0 x1
      set end $x0
      if {$end - $start >= $width} {
        set x [expr {min(max($tx - $width / 2, $start), $end - $width)}]
        set x [expr {$origin + (($x - $origin + $pitch - 1) / $pitch) * $pitch}]
        if {$x + $width > $end} {
          set x [expr {$x - $pitch}]
        }
        if {$x >= $start} {
          set group [region_of $x $y0 [expr {$x + $width}] $y1]
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$group ne "split" && ($best eq "" || $cost < [lindex $best 4])} {
            set best [list $x $y0 $orient $group $cost]
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  return $best
}

# Wires and vias of routed signal nets on M1 and M2 within a box
# A new cell's pins would collide with them, so the sites under them are
# taken as blocked and no net without a changed pin needs a new route.
proc low_wires {box_x0 box_y0 box_x1 box_y1} {
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set box_x0 [expr {$box_x0 - $reach}]
  set box_y0 [expr {$box_y0 - $reach}]
  set box_x1 [expr {$box_x1 + $reach}]
  set box_y1 [expr {$box_y1 + $reach}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set terms [$net getTermBBox]
    if {[$terms xMax] < $box_x0 || [$terms xMin] > $box_x1 || [$terms yMax] < $box_y0 || [$terms yMin] > $box_y1} continue
    foreach shape [low_shapes $net] {
      lassign $shape x0 y0 x1 y1
      if {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1} {
        lappend found $shape
      }
    }
  }
  return $found
}

proc low_shapes {net} {
  set found {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M1" in $layers || "M2" in $layers} {
        lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# Places the instance on the site, in the region group of the site, and
# removes the fill under it, returning the names of the fill cells removed
proc take_site {inst site} {
  global row_cells
  lassign $site x y orient group
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} {
    [$inst getGroup] removeInst $inst
  }
  if {$group ne "" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
  set removed {}
  set kept {}
  foreach cell $row_cells($y) {
    lassign $cell x0 x1 name fill
    if {$fill && $x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy [$block findInst $name]
      lappend removed $name
    } else {
      lappend kept $cell
    }
  }
  lappend kept [list $x [expr {$x + $width}] [$inst getName] 0]
  set row_cells($y) $kept
  return $removed
}

# Takes an instance out of the row index before it is resized or moved
proc release_site {inst} {
  global row_cells
  set name [$inst getName]
  set y [lindex [$inst getLocation] 1]
  set row_cells($y) [lsearch -all -inline -not -index 2 -exact $row_cells($y) $name]
}

# Routed nets with a wire or via on M1 or M2 over any of the cells, which
# the site search should have left none of
proc nets_over_cells {block insts skip} {
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} continue
    set terms [$net getTermBBox]
    foreach inst $insts {
      set box [$inst getBBox]
      if {[$terms xMax] + $reach < [$box xMin] || [$terms xMin] - $reach > [$box xMax] \
            || [$terms yMax] + $reach < [$box yMin] || [$terms yMin] - $reach > [$box yMax]} continue
      set hit 0
      foreach shape [low_shapes $net] {
        lassign $shape x0 y0 x1 y1
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
