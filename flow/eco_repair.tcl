# One repair pass of the timing ECO on a routed checkpoint
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

load_checkpoint $::env(ECO_DB) {ss ff}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics and constraints
# The constraints are read on the extracted parasitics, so that each port
# delay names the register nearest the routed mean arrival, as in sign-off.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]
report_corners $::env(ECO_LABEL)
puts "$::env(ECO_LABEL): [electrical_misses] slew and capacitance misses"

proc write_status {status} {
  set file [open $::env(ECO_STATUS) w]
  puts $file $status
  close $file
}

proc clean {} {
  lassign [worst_slacks] setup hold
  return [expr {$setup >= 0 && $hold >= 0 && [electrical_misses] == 0}]
}

if {[clean] || $::env(ECO_REPORT_ONLY)} {
  write_status clean
  exit 0
}

# Hold by threshold voltage
# A hold miss of a few picoseconds is mended first by the next slower
# flavour (SLVT to LVT, LVT to RVT) of a cell on the short path. The
# flavours share their outline and pins, so the routes stay as they are.
proc slower_flavour {cell} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "_ASAP7_75t$from\$" $cell "_ASAP7_75t$to" slower]} {
      return $slower
    }
  }
  return ""
}

proc hold_candidate {path} {
  set pins [$path pins]
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    set inst [$pin instance]
    set cell [[$inst liberty_cell] name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $cell]} continue
    set slower [slower_flavour $cell]
    if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
    return [list [get_full_name $inst] $slower]
  }
  return {}
}

set margin $::env(ECO_HOLD_MARGIN)
set swaps 0
for {set pass 1} {$pass <= $::env(ECO_SWAP_PASSES)} {incr pass} {
  lassign [worst_slacks] setup hold
  if {$hold * 1e12 >= $margin} break
  set chosen [dict create]
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set candidate [hold_candidate [$end path]]
      if {[llength $candidate]} {
        dict set chosen {*}$candidate
      }
    }
  }
  if {[dict size $chosen] == 0} break
  set before [dict create]
  dict for {name slower} $chosen {
    set inst [get_cells $name]
    dict set before $name [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */$slower] 0]
  }
  lassign [worst_slacks] new_setup new_hold
  if {$new_setup < 0 || $new_hold < $hold} {
    dict for {name cell} $before {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    }
    puts "hold swaps, pass $pass: [dict size $chosen] swaps taken back (setup [format %.1f [expr {$new_setup * 1e12}]] ps, hold [format %.1f [expr {$new_hold * 1e12}]] ps)"
    break
  }
  incr swaps [dict size $chosen]
  report_corners "after hold swaps, pass $pass ([dict size $chosen] cells)"
}
puts "hold swaps: $swaps cells given a slower flavour"
if {[clean]} {
  write_db $::env(ECO_OUT)
  write_status swapped
  exit 0
}

# Repair
# Each instance's master and place is kept, so that new, resized and moved
# cells can be told apart afterwards. The rows are not filled yet, so new
# cells find room, and the cells that stay are locked while the new ones
# are legalized around them.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend touched $inst
  }
}
settle_loose_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} error]} {
  fail "placement is not legal after the ECO: $error"
}

# Nets to reroute
# Every net on a new, resized or moved cell loses its wires. So does every
# net with a wire or via on M1 or M2 over such a cell, because those shapes
# now collide with the cell's pins. Left in place, they made the router
# rip up and repair around the whole block, where it stopped on a pin
# that the round had not touched (DRT-1231).
proc wire_overlaps {net box} {
  lassign $box x0 y0 x1 y1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M1" ni $layers && "M2" ni $layers} continue
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        return 1
      }
    }
  }
  return 0
}

set nets [dict create]
set boxes {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_nets [dict size $nets]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} continue
  set terms [$net getTermBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$terms xMax] + $reach < $x0 || [$terms xMin] - $reach > $x1 \
          || [$terms yMax] + $reach < $y0 || [$terms yMin] - $reach > $y1} continue
    if {[wire_overlaps $net $box]} {
      dict set nets [$net getName] $net
      break
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$::env(ECO_LABEL): [llength $touched] cells new, resized or moved, [dict size $nets] nets to reroute ($pin_nets on their pins, [expr {[dict size $nets] - $pin_nets}] over them)"
global_route -end_incremental
write_db $::env(ECO_OUT)
write_status rerouted
