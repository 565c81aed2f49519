# Clock tree at the slow corner, then setup and hold repair at both corners
source [file dirname [info script]]/common.tcl

# TritonCTS times the first corner, so the slow one comes first.
load_checkpoint $build/6_detail_place.odb {ss ff}
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
estimate_parasitics -placement

# Clock gates
# The RTL instantiates every clock gate at the smallest size, whose edge is
# slow even at two loads (78 ps at SS on a lane gate of R2), and far slower
# on a macro's 25 fF clock pin. All of them are sized up before the tree is
# built, so that the tree balances the delays of the final gates.
set block [ord::get_db_block]
set gate_cell [lindex [get_lib_cells */$::env(CTS_GATE_CELL)] 0]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [sta::find_instance [$inst getName]] $gate_cell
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

# Clock port wires
# The ring_clk pin lies at the west edge, 170 um from the root of its tree,
# and the port's driving cell makes a slow edge over that wire (66.8 ps at
# TT on the input of the repair buffer that global route put on it in R4).
# Loads of a clock port over CTS_MAX_SLEW at the slow corner get a buffer
# halfway between the pin and them.
estimate_parasitics -placement
sta::worst_slack -max
set scene [sta::find_scene ss]
set wire_cell [lindex [get_lib_cells */$::env(CTS_WIRE_BUFFER)] 0]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set loads {}
  set load_iterm NULL
  set sum_x 0
  set sum_y 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $scene] max false 3]
    if {$slew > $::env(CTS_MAX_SLEW)} {
      lappend loads $pin
      set load_iterm $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      puts [format "%s port load %s: %.1f ps at SS" $port [get_full_name $pin] $slew]
    }
  }
  if {![llength $loads]} continue
  set x [expr {($pin_x + double($sum_x) / [llength $loads]) / 2 / $dbu}]
  set y [expr {($pin_y + double($sum_y) / [llength $loads]) / 2 / $dbu}]
  insert_buffer -buffer_cell $wire_cell -load_pins $loads -location [list $x $y] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
  [$load_iterm getNet] setSigType CLOCK
  puts [format "%s port: buffer at (%.1f, %.1f) for %d loads" $port $x $y [llength $loads]]
}

# Ring entry branch
# Most ring registers sit east of the spine, but the ring's input stage and
# reset synchronizer stand at the west edge beside the ring_clk pin, at the
# end of the ring tree's longest branch (+85 ps against the ring's mean at SS
# on R2). Those sinks are clocked instead from a branch of their own on the
# pin's net, which gets delay buffers until it comes within CTS_ENTRY_LEAD
# of the ring's mean arrival at the slow corner, from which the ring's port
# budgets count. The branch stays that much early because routing speeds up
# the ring tree's long wires more than the delay buffers. In run R3 the
# ring's mean fell 39 ps at SS from the global route's estimate to the
# extraction and this branch 31 ps, which took 11 to 16 ps of hold from the
# ring's inputs.
proc middle_arrival {pin corner} {
  set values {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
          lappend values [$path arrival]
        }
      }
      $paths finish
    }
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]]
}
proc entry_offset {pins} {
  sta::worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [middle_arrival $pin ss]}]
  }
  return [expr {$sum / [llength $pins] - [mean_clock_arrival ring_clk ss]}]
}

set ring_pin [$block findBTerm ring_clk]
set ring_net [$ring_pin getNet]
lassign [$ring_pin getFirstPinLocation] found pin_x pin_y
set reach [expr {$::env(CTS_ENTRY_REACH) * $dbu}]
set entry_net [odb::dbNet_create $block clknet_ring_entry]
$entry_net setSigType CLOCK
set entry_pins {}
set left_nets {}
set sum_x 0
set sum_y 0
foreach pin [all_registers -clock_pins] {
  if {"ring_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict set left_nets [$iterm getNet] 1
  $iterm disconnect
  $iterm connect $entry_net
  lappend entry_pins $pin
  incr sum_x $x
  incr sum_y $y
}
if {![llength $entry_pins]} {
  fail "no ring_clk sink lies within $::env(CTS_ENTRY_REACH) um of the ring_clk pin"
}
set entry_x [expr {$sum_x / [llength $entry_pins]}]
set entry_y [expr {$sum_y / [llength $entry_pins]}]
set head [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ENTRY_BUFFER)] clkbuf_ring_entry]
$head setLocation $entry_x $entry_y
$head setPlacementStatus PLACED
[$head findITerm A] connect $ring_net
[$head findITerm Y] connect $entry_net

# A leaf buffer that served only these sinks is removed, with any branch
# buffer above it that is left without loads.
set removed 0
dict for {net _} $left_nets {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cell [lindex [get_lib_cells */$::env(CTS_DELAY_BUFFER)] 0]
set location [list [expr {double($entry_x) / $dbu}] [expr {double($entry_y) / $dbu}]]
set offset [entry_offset $entry_pins]
set step 0.0
set stages 0
while {$offset + $step / 2 < -$::env(CTS_ENTRY_LEAD) && $stages < 20} {
  insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin "[$head getName]/A"] -location $location \
    -buffer_name clkbuf_ring_delay_$stages -net_name clknet_ring_delay_$stages
  foreach iterm [[[$head findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set head [$iterm getInst]
    }
  }
  [[$head findITerm Y] getNet] setSigType CLOCK
  set previous $offset
  set offset [entry_offset $entry_pins]
  set step [expr {$offset - $previous}]
  incr stages
}
puts [format "ring entry: %d sinks, %d buffers removed, %d delay buffers, %+.1f ps from the ring's mean at SS" \
  [llength $entry_pins] $removed $stages $offset]

# Long clock wires
# A few branch nets of the tree reach loads 60 to 135 um from their BUFx12f,
# where the wire alone makes the edge slow (106 ps at SS). The loads over
# CTS_MAX_SLEW, in groups within CTS_CLUSTER_DIAMETER of each other, get a
# buffer halfway along the wire.
set diameter [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set index 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [list $scene] max false 3]
      if {$slew > $::env(CTS_MAX_SLEW)} {
        lappend loads [list $pin $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {$driver ne "" && [llength $loads] && [string match BUF* [[$driver getMaster] getName]]} {
      lappend slow $driver $loads
    }
  }
  foreach {driver loads} $slow {
    lassign [$driver getLocation] driver_x driver_y
    while {[llength $loads]} {
      lassign [lindex $loads 0] pin iterm first_x first_y
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load pin iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $diameter} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      set x [expr {($driver_x + double($sum_x) / [llength $group]) / 2 / $dbu}]
      set y [expr {($driver_y + double($sum_y) / [llength $group]) / 2 / $dbu}]
      insert_buffer -buffer_cell $wire_cell -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
        -buffer_name clkbuf_wire_$index -net_name clknet_wire_$index
      [[lindex $group 0 1] getNet] setSigType CLOCK
      incr index
    }
  }
  puts "long clock wires, pass $pass: [expr {[llength $slow] / 2}] nets"
  if {![llength $slow]} break
}
puts "long clock wires: $index buffers on [expr {[llength $slow] / 2}] nets"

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

legalize_apart 7_cts {ss ff}
