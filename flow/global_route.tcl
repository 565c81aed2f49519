# Global route, a repair round on its parasitics, and the antenna check
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

load_checkpoint $build/7_cts.odb {ss ff}

# Layers
# Signals and the clock stay on M2 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The overflow is read from the router's final congestion table, whose
# total row ends with the overflow summed over all layers.
proc route_overflow {args} {
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args} error]
  set log [utl::redirectStringEnd]
  puts $log
  if {$failed} {
    fail "global route: $error"
  }
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s} $line]} {
      set overflow [lindex $line end]
    }
  }
  if {![string is integer -strict $overflow]} {
    fail "global route printed no congestion total"
  }
  return $overflow
}

# Routing
# -allow_congestion lets the router finish and report where it overflows,
# and the stage then fails on any overflow itself.
set overflow [route_overflow -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt]
puts "global route overflow: $overflow"
if {$overflow > 0} {
  write_checkpoint 8_global_route_overflow
  fail "global route overflows by $overflow, see $reports/congestion.rpt"
}

estimate_parasitics -global_routing

# Constraints
# The port delays name the register nearest the clock's mean arrival at
# both corners, which the SDC measures as it is read. Read before any
# parasitics, the wires count as ideal and the choice can fall on a
# register well off the routed mean: in run R2 a register 35 ps late at
# SS hid a 17 ps miss at sums_valid. The constraints are therefore read
# once the global route's parasitics are in, as sign-off reads them after
# its extraction.
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]
report_corners "global route"
puts "global route: [electrical_misses] slew and capacitance misses"

# Electrical repair with margins
# Routed wires load their drivers more than the global route's estimate. In
# run R1 the 83 pins over the 320 ps slew limit at SS after routing read
# 207 to 335 ps here, 1.03 to 1.82 times less (median 1.39). Slew is
# therefore repaired here to GRT_SLEW_MARGIN percent under the limit, which
# would have caught every one of them, and capacitance, which had no miss,
# to GRT_CAP_MARGIN percent under it. As after the tree, scan_en is free
# for the electrical repair, so that shift paths are repaired too.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
global_route -start_incremental
repair_electrical
settle_loose_cells
detailed_placement
if {[catch {check_placement -verbose} error]} {
  fail "placement is not legal after the electrical repair: $error"
}
set overflow [route_overflow -end_incremental -verbose -congestion_report_file $reports/congestion_electrical.rpt]
puts "global route overflow after the electrical repair: $overflow"
if {$overflow > 0} {
  fail "incremental global route overflows by $overflow"
}
estimate_parasitics -global_routing
report_corners "after the electrical repair"

# Repair rounds
# Paths that the routed wires made slower are repaired, the moved cells
# legalized, and only their nets routed again. Hold is repaired to
# GRT_HOLD_MARGIN, for the step from this estimate to the extraction. The
# hold buffers and the legalization of one round can cost a few picoseconds
# of setup, so rounds repeat while either check falls short, up to
# GRT_REPAIR_ROUNDS.
set hold_margin [expr {$::env(GRT_HOLD_MARGIN) * 1e-12}]
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  lassign [worst_slacks] setup hold
  if {$setup >= 0 && $hold >= $hold_margin} break
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
  settle_loose_cells
  detailed_placement
  if {[catch {check_placement -verbose} error]} {
    fail "placement is not legal after repair: $error"
  }
  set overflow [route_overflow -end_incremental -verbose -congestion_report_file $reports/congestion_repair.rpt]
  puts "global route overflow after repair round $round: $overflow"
  if {$overflow > 0} {
    fail "incremental global route overflows by $overflow"
  }
  estimate_parasitics -global_routing
  report_corners "after repair round $round"
}

# Antennas
# The kit's LEF states no antenna rules, and the platform has no diode
# cell, so a violation here would need jumpers.
set antennas [check_antennas]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas]
  if {$antennas > 0} {
    fail "$antennas antenna violations remain"
  }
}

write_checkpoint 8_global_route
