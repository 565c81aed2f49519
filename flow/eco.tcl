# Timing ECO on the routed database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

load_checkpoint $build/9_detail_route.odb {ss ff}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics
# The kit has one set of extraction rules, so both corners read the same
# SPEF and differ by their Liberty only. Extraction runs in a session of
# its own (flow/extract.tcl) on the checkpoint as written, because it drops
# the router's patches from the database in memory.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract {name} {
  global build extract_script
  set ::env(EXTRACT_DB) $build/$name.odb
  set ::env(EXTRACT_SPEF) $build/$name.spef
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    $extract_script >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$name.spef
  }
}

extract 9_detail_route

# Constraints
# Read on the extracted parasitics, so that each port delay names the
# register nearest the routed mean arrival, as in sign-off (see the same
# step in the global route stage).
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]
report_corners "routed"
puts "routed: [electrical_misses] slew and capacitance misses"

# Each instance's master and place before the repair, so that new, resized
# and moved cells can be told apart afterwards
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# A layout that needs no round goes on unchanged.
file copy -force $build/9_detail_route.odb $build/10_eco.odb

# Hold by threshold voltage
# A hold miss of a few picoseconds is mended first by the next slower
# flavour (SLVT to LVT, LVT to RVT) of a cell on the short path. The
# flavours share their outline and pins, so the routes stay as they are. In
# run R3 a routed round for six hold buffers stopped after 75 minutes, with
# the router finding no access to a pin that the round had not touched
# (DRT-1231).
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
if {$swaps > 0} {
  write_checkpoint 10_eco
}
puts "hold swaps: $swaps cells given a slower flavour"
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lassign [worst_slacks] setup hold
  if {$setup >= 0 && $hold >= 0 && [electrical_misses] == 0} break

  # Repair
  # The rows are not filled yet, so new and resized cells find room. The
  # cells that stay are locked while the new ones are legalized around them.
  set before [cell_states]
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

  # Rerouting
  # Every net on a new, resized or moved cell loses its wires, and the
  # router routes those nets alone.
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [llength $touched] cells new, resized or moved, [dict size $nets] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
  global_connect
  if {![design_is_routed]} {
    write_checkpoint 10_eco_failed
    fail "some nets are not routed after ECO round $round"
  }

  write_checkpoint 10_eco
  extract 10_eco
  report_corners "after ECO round $round"
  puts "after ECO round $round: [electrical_misses] slew and capacitance misses"
}
