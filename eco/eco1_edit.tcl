# ECO 1 on the final database of release 1.0.1: buffers at the port pins,
# stronger drivers for the clock tree's slow pins
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/eco1_sites.tcl

set corners {ss tt}
load_checkpoint $::env(ECO1_START) $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

foreach corner $corners {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]

set plan [open $::env(ECO1_PLAN) w]
proc note {text} {
  global plan
  puts $plan $text
  puts $text
}
note "start $::env(ECO1_START)"

# Placement and shapes of the start database, by name
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
index_rows $block
global_route -start_incremental

# Pin-side wire of the signal ports
# Each signal port whose net carries more wire than the threshold gets a
# buffer at its pin, and so does every scan_out pin. The port keeps its
# net, which then joins only the pin and the new buffer.
set ss [sta::find_scene ss]
set threshold $::env(ECO1_PORT_WIRE_FF)
set chosen {}
set unread {}
note "\nPin-side wire of the signal ports at SS, buffered above $threshold fF"
note [format "%-20s %-6s %8s %6s  %s" port dir wire_fF loads action]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![llength [$net getITerms]]} {
    lappend unread $name
    continue
  }
  set timing_net [sta::find_net [$net getName]]
  if {$timing_net eq "NULL"} {
    fail "port $name: no timing net [$net getName]"
  }
  set wire [expr {[$timing_net wire_capacitance $ss max] * 1e15}]
  set action ""
  if {[string match scan_out* $name] || $wire > $threshold} {
    set action buffer
    lappend chosen $bterm
  }
  note [format "%-20s %-6s %8.2f %6d  %s" $name [string tolower [$bterm getIoType]] $wire \
    [llength [$net getITerms]] $action]
}
note "[llength $chosen] ports to buffer, [llength $unread] unread inputs without wire"

# Port buffers
proc inside_core {bterm} {
  global block
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}
set new_cells {}
set removed_fill {}
set db [ord::get_db]
foreach bterm $chosen {
  set name [$bterm getName]
  set label [regsub -all {[^A-Za-z0-9]} $name _]
  set port_net [$bterm getNet]
  set inner [odb::dbNet_create $block eco1_net_$label]
  if {[$bterm getIoType] eq "INPUT"} {
    set master [$db findMaster $::env(ECO1_INPUT_BUFFER)]
    set input_net $port_net
    set output_net $inner
  } else {
    set master [$db findMaster $::env(ECO1_OUTPUT_BUFFER)]
    set input_net $inner
    set output_net $port_net
  }
  if {$master eq "NULL"} {
    fail "port buffer master not found"
  }
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block $master eco1_buf_$label]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  lassign [inside_core $bterm] x y
  set site [find_site $master $x $y]
  if {$site eq ""} {
    fail "no room for a buffer near port $name"
  }
  lappend removed_fill {*}[take_site $inst $site]
  lappend new_cells $inst
}

# Clock tree pins
# The slowest inputs on the clock nets at TT, by the start extraction. A
# driver in the block gets the next stronger cell of its kind and flavour.
# A net driven from a port has no driver in the block, so the cell on the
# slow pin is sized up by one step and placed midway between the pin and
# its loads. At the pin, its own output wire became the slow one (107 ps at
# TT on a trial).
proc clock_inputs {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
  }
  return $found
}
proc tt_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst ""
  foreach vertex [$pin vertices] {
    set slew [sta::time_ui_sta [$vertex slew_scenes_string rise [list [sta::find_scene tt]] max false 6]]
    set worst [expr {$worst eq "" ? $slew : max($worst, $slew)}]
  }
  if {$worst eq ""} {
    fail "no slew at [$pin name]"
  }
  return [expr {$worst * 1e12}]
}
proc stronger {master} {
  if {![regexp {^([A-Z]+)x(\d+)(p\d+)?(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind whole fraction fast flavour]} {
    return ""
  }
  set own [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set best ""
  foreach cell [get_lib_cells */${kind}x*_$flavour] {
    set cell_name [get_name $cell]
    if {![regexp "^${kind}x(\\d+)(p\\d+)?(f?)_$flavour\$" $cell_name -> other_whole other_fraction]} continue
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $cell_name]} {
        set barred 1
      }
    }
    if {$barred} continue
    set strength [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]")}]
    if {$strength <= $own} continue
    if {$best eq "" || $strength < [lindex $best 0]} {
      set best [list $strength $cell_name]
    }
  }
  return [lindex $best 1]
}

proc load_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {!$count} {
    fail "[$inst getName] drives no load"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set target $::env(ECO1_CLOCK_SLEW_PS)
set resized [dict create]
note "\nClock tree inputs at TT, [llength [clock_inputs]] pins, target $target ps"
for {set pass 1} {$pass <= 8} {incr pass} {
  set over {}
  foreach iterm [clock_inputs] {
    set slew [tt_slew $iterm]
    if {$slew > $target} {
      lappend over [list $slew $iterm]
    }
  }
  if {![llength $over]} break
  set over [lsort -real -decreasing -index 0 $over]
  note "pass $pass: [llength $over] pins over $target ps, worst [format %.1f [lindex $over 0 0]] ps"
  set changed [dict create]
  foreach item $over {
    lassign $item slew iterm
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set from_port [expr {$driver eq "NULL"}]
    set inst [expr {$from_port ? [$iterm getInst] : [$driver getInst]}]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $changed [$inst getName]] || ($from_port && [dict exists $resized [$inst getName]])} continue
    set cell [stronger [$inst getMaster]]
    if {$cell eq ""} {
      fail "$pin_name: [format %.1f $slew] ps at TT and [$inst getName] has no stronger cell"
    }
    set from [[$inst getMaster] getName]
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$pin_net getWire]
      }
    }
    release_site $inst
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
    if {$from_port} {
      set port [lindex [$net getBTerms] 0]
      lassign [inside_core $port] port_x port_y
      lassign [load_centre $inst] load_x load_y
      set x [expr {($port_x + $load_x) / 2}]
      set y [expr {($port_y + $load_y) / 2}]
      set how "placed midway between [$port getName] and its loads"
    } else {
      lassign [$inst getLocation] x y
      set how "in place"
    }
    set site [find_site [$inst getMaster] $x $y]
    if {$site eq ""} {
      fail "no room for [$inst getName] as $cell"
    }
    lappend removed_fill {*}[take_site $inst $site]
    dict set resized [$inst getName] $inst
    dict set changed [$inst getName] 1
    note [format "  %-40s %6.1f ps  %s %s -> %s, %s" $pin_name $slew [$inst getName] $from $cell $how]
  }
  if {![dict size $changed]} break
}

# Legalization
# The cells that the ECO did not touch are locked, so that only the new and
# resized cells can move.
set touched [concat $new_cells [dict values $resized]]
set touched_names [dict create]
foreach inst $touched {
  dict set touched_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $touched_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} error]} {
  fail "placement is not legal after the ECO: $error"
}
set moved {}
foreach inst $touched {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $touched_names $name] || ![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y orient
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [list $master $x $y $orient]} {
    fail "$name changed though the ECO did not touch it"
  }
}

# Nets to reroute
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set pin_nets [dict size $nets]
foreach net [nets_over_cells $block $touched $nets] {
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

note "\nChange"
note [format "%-28s %d" "cells added" [llength $new_cells]]
note [format "%-28s %d" "cells resized" [dict size $resized]]
note [format "%-28s %d  %s" "resized cells moved" [llength $moved] $moved]
note [format "%-28s %d" "fill cells removed" [llength $removed_fill]]
note [format "%-28s %d (%d on changed pins, %d over the cells)" "nets to reroute" [dict size $nets] \
  $pin_nets [expr {[dict size $nets] - $pin_nets}]]
note "\nNets to reroute"
foreach name [lsort -dictionary [dict keys $nets]] {
  note "  $name"
}
close $plan
write_db $::env(ECO1_OUT)
