# Floorplan: outline, macro groups, unit regions, taps and pins
source [file dirname [info script]]/common.tcl

read_kit
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Synthesized area
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $::env(MACRO)} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  fail "expected 8 $::env(MACRO) macros, found [llength $macros]"
}

# Outline
# The die is fixed for the frozen RTL. The core keeps a margin of
# CORE_MARGIN and a whole number of rows and sites.
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set rows [expr {int(($die_height - 2 * $margin) / $row_height + 1e-6)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(($die_width - 2 * $margin) / $site_width + 1e-6)}]
set core_width [expr {$sites * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Macro groups
# Banks 0 and 1 (row bit 0) go to the west end and banks 2 and 3 to the east.
# The two macros of a bank face each other across the pin channel: the first
# is mirrored (MY) so that its pins look east, the second stays R0.
proc snap {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

set bank_macros [dict create]
foreach inst $macros {
  set name [rtl_name $inst]
  if {![regexp $::env(MACRO_BANK) $name -> bank] || ![regexp $::env(MACRO_HALF) $name -> half]} {
    fail "cannot tell the bank and half of macro $name"
  }
  dict set bank_macros $bank $half [$inst getName]
}

# The west group is laid out from the west core edge and the east group
# from the east core edge, each macro snapped away from its neighbour.
set step_first [expr {$macro_width + $channel}]
set x [snap $core_x0 $core_x0 $site_width]
set macro_slots {}
foreach bank {0 1} {
  lappend macro_slots [dict get $bank_macros $bank 0] $x MY
  set x [snap [expr {$x + $step_first}] $core_x0 $site_width]
  lappend macro_slots [dict get $bank_macros $bank 1] $x R0
  set x [snap [expr {$x + $macro_width}] $core_x0 $site_width]
}
set x $core_x1
foreach bank {3 2} {
  set x [snap_down [expr {$x - $macro_width}] $core_x0 $site_width]
  lappend macro_slots [dict get $bank_macros $bank 1] $x R0
  set x [snap_down [expr {$x - $step_first}] $core_x0 $site_width]
  lappend macro_slots [dict get $bank_macros $bank 0] $x MY
}
foreach {name x orient} $macro_slots {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient
}

# Keep-outs: tapcell cuts the rows under each macro and its halo.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Unit areas
# A unit is an instance of the top module. Cells keep their unit's path as
# a prefix, because the units were mapped before the netlist was flattened.
set paths [dict create]
set file [open $build/1_synth.hier]
while {[gets $file line] >= 0} {
  dict set paths [lindex $line 0] [lindex $line 1]
}
close $file
set units {}
dict for {path type} $paths {
  set nested 0
  dict for {other _} $paths {
    if {[string first "$other." $path] == 0} {
      set nested 1
      break
    }
  }
  if {!$nested} {
    lappend units $path
  }
}

set unit_area [dict create]
set unit_insts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
  set name [rtl_name $inst]
  set owner top
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      set owner $unit
      break
    }
  }
  dict lappend unit_insts $owner $inst
  if {![dict exists $unit_area $owner]} {
    dict set unit_area $owner 0.0
  }
  dict set unit_area $owner [expr {[dict get $unit_area $owner] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Regions
# Lanes 0 to ceil(L/2)-1 sit west of the spine and the rest east. On each
# side the last STRIP_LANES lanes go to the strip above the macro group,
# side by side, and the others are bands across the full core height
# against the spine. The spine and the bands share the room between the
# macro groups in proportion to their synthesized area.
# The lanes and the bank channels are fenced. The spine is not: it is held
# in the middle by the lane fences on either side, and a fence of its size
# (about 100,000 cells) made detailed placement 50 times slower.
set lanes {}
set store {}
foreach unit $units {
  switch [dict get $paths $unit] \
    $::env(LANE_MODULE) {lappend lanes $unit} \
    target_store {lappend store $unit}
}
set lanes [lsort -dictionary $lanes]
set lane_count [llength $lanes]
if {$lane_count < 7 || $lane_count > 14} {
  fail "found $lane_count lanes"
}
set west_lanes [lrange $lanes 0 [expr {($lane_count + 1) / 2 - 1}]]
set east_lanes [lrange $lanes [expr {($lane_count + 1) / 2}] end]
set strip_count $::env(STRIP_LANES)
if {$strip_count < 0 || $strip_count >= [llength $east_lanes]} {
  fail "STRIP_LANES $strip_count leaves no band lane on the east side"
}
set west_strip [lrange $west_lanes end-[expr {$strip_count - 1}] end]
set east_strip [lrange $east_lanes end-[expr {$strip_count - 1}] end]
if {$strip_count == 0} {
  set west_strip {}
  set east_strip {}
}
set west_band [lrange $west_lanes 0 end-$strip_count]
set east_band [lrange $east_lanes 0 end-$strip_count]

set spine_units {}
foreach unit $units {
  if {$unit ni $lanes && $unit ni $store} {
    lappend spine_units $unit
  }
}

proc area_of {units} {
  global unit_area
  set sum 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set sum [expr {$sum + [dict get $unit_area $unit]}]
    }
  }
  return $sum
}

set spine_center [expr {($core_x0 + $core_x1) / 2.0}]
set middle_x0 $core_x0
set middle_x1 $core_x1
set macro_top $core_y0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
  if {[$box xMax] < $spine_center * $dbu} {
    set middle_x0 [expr {max($middle_x0, [$box xMax] / double($dbu) + $halo)}]
  } else {
    set middle_x1 [expr {min($middle_x1, [$box xMin] / double($dbu) - $halo)}]
  }
}

set room [expr {$middle_x1 - $middle_x0}]
set needed_area [expr {[area_of $spine_units] + [area_of $west_band] + [area_of $east_band]}]
set density [expr {$needed_area / ($room * $core_height)}]
puts [format "spine and band lanes: %.1f um2 in %.1f um between the macro groups, local density %.1f%%" \
  $needed_area $room [expr {100 * $density}]]
if {$density > $::env(LOCAL_DENSITY_MAX)} {
  fail "local density of the spine and lanes above $::env(LOCAL_DENSITY_MAX)"
}
set spine_width [expr {[area_of $spine_units] / ($density * $core_height)}]
set west_width [expr {[area_of $west_band] / ($density * $core_height)}]
set east_width [expr {[area_of $east_band] / ($density * $core_height)}]

set spine_x0 [snap [expr {$spine_center - $spine_width / 2}] $core_x0 $site_width]
set spine_x1 [snap [expr {$spine_center + $spine_width / 2}] $core_x0 $site_width]
set west_x0 [expr {max([snap [expr {$spine_x0 - $west_width}] $core_x0 $site_width], [snap_down $middle_x0 $core_x0 $site_width])}]
set east_x1 [expr {min([snap [expr {$spine_x1 + $east_width}] $core_x0 $site_width], [snap $middle_x1 $core_x0 $site_width])}]

proc make_region {name box members} {
  global block dbu unit_insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::env(REGION_TYPE)
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach unit $members {
    if {[dict exists $unit_insts $unit]} {
      foreach inst [dict get $unit_insts $unit] {
        $group addInst $inst
      }
    }
  }
}

# Bands are stacked from the south, sized by each lane's own area.
foreach {side lanes_here x0 x1} [list west $west_band $west_x0 $spine_x0 east $east_band $spine_x1 $east_x1] {
  set y $core_y0
  set side_area [area_of $lanes_here]
  foreach lane $lanes_here {
    set height [expr {$core_height * [area_of $lane] / $side_area}]
    set y_next [expr {min($core_y1, $core_y0 + round(($y - $core_y0 + $height) / $row_height) * $row_height)}]
    if {$lane eq [lindex $lanes_here end]} {
      set y_next $core_y1
    }
    regexp {\[(\d+)\]} $lane -> index
    make_region lane_$index [list $x0 $y $x1 $y_next] [list $lane]
    set y $y_next
  }
}

# Strip lanes share the rows above their macro group, from the first row
# clear of the macro halo, and the last lane of a side sits next to its band.
# STRIP_EDGE_ROOM at the die edge stays free for the ring's input and output
# stages beside the side pins, which the ring_clk entry branch of the tree
# stage looks for within CTS_ENTRY_REACH of the pin.
set lane_strip_y0 [expr {$core_y0 + ceil(($macro_top + $halo - $core_y0) / $row_height - 1e-6) * $row_height}]
set edge_room $::env(STRIP_EDGE_ROOM)
set strip_west_x0 [snap [expr {$core_x0 + $edge_room}] $core_x0 $site_width]
set strip_east_x1 [snap_down [expr {$core_x1 - $edge_room}] $core_x0 $site_width]
foreach {side lanes_here x0 x1} [list west $west_strip $strip_west_x0 $west_x0 east [lreverse $east_strip] $east_x1 $strip_east_x1] {
  if {![llength $lanes_here]} continue
  set x $x0
  set side_area [area_of $lanes_here]
  foreach lane $lanes_here {
    set x_next [snap [expr {$x + ($x1 - $x0) * [area_of $lane] / $side_area}] $core_x0 $site_width]
    if {$lane eq [lindex $lanes_here end]} {
      set x_next $x1
    }
    regexp {\[(\d+)\]} $lane -> index
    make_region lane_$index [list $x $lane_strip_y0 $x_next $core_y1] [list $lane]
    set x $x_next
  }
}

# Each bank's read select, read register and macro clock gates sit in the
# pin channel between its two macros. Synthesis names these cells after the
# store's ports rather than the bank, so they are found by connection: the
# store's cells on the macros' read data and clock pins, and the cells that
# those drive. Address and write logic stays free, because the write
# acknowledge returns to the band writer in the same cycle.
set store_cells [dict create]
foreach inst [dict get $unit_insts [lindex $store 0]] {
  dict set store_cells $inst 1
}
proc store_cells_on {net} {
  global store_cells
  set found {}
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $store_cells [$iterm getInst]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}
set owner [dict create]
foreach bank {0 1 2 3} {
  set first_step {}
  foreach half {0 1} {
    foreach iterm [[$block findInst [dict get $bank_macros $bank $half]] getITerms] {
      if {[string match {rd_out*} [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "clk"} {
        lappend first_step {*}[store_cells_on [$iterm getNet]]
      }
    }
  }
  set members $first_step
  foreach inst $first_step {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend members {*}[store_cells_on [$iterm getNet]]
      }
    }
  }
  foreach inst $members {
    if {![dict exists $owner $inst]} {
      dict set owner $inst $bank
    }
  }
}
foreach bank {0 1 2 3} {
  dict set unit_insts channel_$bank {}
}
dict for {inst bank} $owner {
  dict lappend unit_insts channel_$bank $inst
}
foreach bank {0 1 2 3} {
  set first [$block findInst [dict get $bank_macros $bank 0]]
  set second [$block findInst [dict get $bank_macros $bank 1]]
  set x0 [expr {[[$first getBBox] xMax] / double($dbu) + $halo}]
  set x1 [expr {[[$second getBBox] xMin] / double($dbu) - $halo}]
  set y1 [expr {[[$first getBBox] yMax] / double($dbu)}]
  make_region channel_$bank [list $x0 $core_y0 $x1 $y1] [list channel_$bank]
}

# Pins
# Streams and the core clock enter the spine from the south, the solver
# ports leave it to the north. The ring runs west to east, and the scan
# controls come in with the ring on the west, beside the end macros,
# in the rows north of the macro group.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set pitch $::env(PIN_PITCH)
set gap 2.0
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.192} -force_to_die_boundary

proc pin_row {edge names from direction pitch} {
  set length [expr {1.25 * [llength $names] * $pitch}]
  if {$direction > 0} {
    set range [format "%.3f-%.3f" $from [expr {$from + $length}]]
  } else {
    set range [format "%.3f-%.3f" [expr {$from - $length}] $from]
  }
  set_io_pin_constraint -region $edge:$range -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  return $length
}

set used {clk}
foreach {edge patterns from direction} [list \
    bottom {rst_n ref_*} [expr {$middle - $gap}] -1 \
    bottom {tgt_*} [expr {$middle + $gap}] 1 \
    top {pose_*} [expr {$middle - $gap}] -1 \
    top {sums_*} [expr {$middle + $gap}] 1] {
  set names [port_names $patterns]
  pin_row $edge $names $from $direction $pitch
  lappend used {*}$names
}

set strip_y0 [expr {$core_y0 + $macro_height + $halo}]
foreach {edge patterns} {
    left {ring_clk ring_rst_n ring_in_* scan_en scan_mode scan_in*}
    right {ring_out_* scan_out*}} {
  set names [port_names $patterns]
  set length [pin_row $edge $names $strip_y0 1 $::env(SIDE_PIN_PITCH)]
  if {$strip_y0 + $length > $core_y1} {
    fail [format "%d pins on the %s edge need %.1f um, the rows north of the macros give %.1f" \
      [llength $names] $edge $length [expr {$core_y1 - $strip_y0}]]
  }
  lappend used {*}$names
}
foreach port [get_ports *] {
  if {[get_name $port] ni $used} {
    fail "port [get_name $port] belongs to no edge"
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $::env(SIDE_PIN_PITCH)

# Legal macros
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {([$box xMin] / double($dbu) - $core_x0) / $site_width}]
  set y [expr {([$box yMin] / double($dbu) - $core_y0) / $row_height}]
  if {abs($x - round($x)) > 1e-6 || abs($y - round($y)) > 1e-6} {
    fail "macro [$inst getName] is off the placement grid"
  }
  if {[$box xMin] < round($core_x0 * $dbu) || [$box xMax] > round($core_x1 * $dbu) ||
      [$box yMin] < round($core_y0 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    fail "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report ""
puts $report [format "%-12s %9s %9s %9s %9s %10s %8s" region x0 y0 x1 y1 cells_um2 density]
puts $report [format "%-12s %9.3f %9.3f %9.3f %9.3f %10.1f %7.1f%%   (no fence)" spine $spine_x0 $core_y0 $spine_x1 $core_y1 \
  [area_of $spine_units] [expr {100.0 * [area_of $spine_units] / (($spine_x1 - $spine_x0) * $core_height)}]]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set box_area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  puts $report [format "%-12s %9.3f %9.3f %9.3f %9.3f %10.1f %7.1f%%" [$region getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $area [expr {100.0 * $area / $box_area}]]
}
puts $report ""
puts $report [format "%-48s %-6s %9s %9s" macro orient x y]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  puts $report [format "%-48s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
close $report
puts [exec cat $reports/floorplan.txt]

write_checkpoint 2_floorplan
