# Clock tree at the slow corner, then setup and hold repair at both corners
source [file dirname [info script]]/common.tcl

# TritonCTS times the first corner, so the slow one comes first.
load_checkpoint $build/6_detail_place.odb {ss ff}
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
estimate_parasitics -placement

# Macro clock gates
# Each macro's clock pin (25 fF) hangs alone on its own clock gate, which
# the RTL instantiates at the smallest size. Those gates are sized up, or
# the macro clock edge is far slower than any register's.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      replace_cell [sta::find_instance [$gate getName]] [lindex [get_lib_cells */$::env(CTS_MACRO_GATE)] 0]
    }
  }
}

# Clock tree
# The H-tree starts at the clk pin in the middle of the south edge, and its
# first levels split along the long axis. The sinks are clustered first, so
# each leaf buffer serves one small patch of registers or clock gates.
# The tree's own repair and dummy loads would otherwise pick RVT and SLVT
# cells, so those are barred until the tree stands.
set other_vt [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
set_dont_use $other_vt
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Stray sinks
# The tree builder can hang a lone register on a branch net far from its
# driver, where the clock edge is slow. Each one gets a buffer of its own
# beside it, which puts it one stage down like the leaves around it.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CTS_STRAY_DISTANCE) * $dbu}]
set strays {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match clkbuf_leaf_* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clk* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend strays [list $iterm $x $y]
    }
  }
}
set index 0
foreach stray $strays {
  lassign $stray iterm x y
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(CTS_STRAY_BUFFER)] 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_stray_$index -net_name clknet_stray_$index
  puts "stray sink [[$iterm getInst] getName] given clkbuf_stray_$index"
  incr index
}
unset_dont_use $other_vt
set_cells_dont_use

report_cts

# Port delays now count from the registers' mean arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing after the tree"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan order
# Placement stitched the chains before the tree existed, so most links
# joined flops on different leaf buffers and each such shift path needed
# hold buffers for the skew between them. The chains are stitched again
# here in the order of the tree.
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min

# Repair
# scan_en is constant in the functional constraints, so its net to every
# scan flop is buffered with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose

# The timer checks hold from each QN to the next SI in this mode too, so
# the scan shift paths get their hold buffers here.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

settle_loose_cells
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} error]} {
  fail "placement is not legal: $error"
}
estimate_parasitics -placement

foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "%s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

write_checkpoint 7_cts
