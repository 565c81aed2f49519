# Detailed route of the nets that an ECO pass left without wires
#
# The router works over the whole block however few nets it routes: on
# run R3's database a round for 16 nets passed 37 GB a fifth of the way
# through its first iteration. So the nets are routed on a copy of the
# block cut down to a window around them, in which every other net keeps
# its shapes as special wiring that the router cannot move, and the new
# wires are written out as DEF routing for flow/eco_merge.tcl.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_wires.tcl

load_checkpoint $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
unwire_pins $block $::env(ECO_UNWIRE)
if {[info exists ::env(ECO_UNWIRE_NETS)]} {
  unwire_nets $block $::env(ECO_UNWIRE_NETS)
}

# Nets to route
set routes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set routes [$net getName] $net
}
if {[dict size $routes] == 0} {
  fail "no net without wires to route"
}

# Window
# The nets' pins and global-route guides, with ECO_ROUTE_MARGIN around them
set die [$block getDieArea]
set x0 [$die xMax]
set y0 [$die yMax]
set x1 [$die xMin]
set y1 [$die yMin]
foreach net [dict values $routes] {
  set boxes [list [$net getTermBBox]]
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {round($::env(ECO_ROUTE_MARGIN) * $dbu)}]
set x0 [expr {max([$die xMin], $x0 - $margin)}]
set y0 [expr {max([$die yMin], $y0 - $margin)}]
set x1 [expr {min([$die xMax], $x1 + $margin)}]
set y1 [expr {min([$die yMax], $y1 + $margin)}]
proc in_window {xmin ymin xmax ymax} {
  global x0 y0 x1 y1
  return [expr {$xmax > $x0 && $xmin < $x1 && $ymax > $y0 && $ymin < $y1}]
}
puts [format "ECO route window: (%.2f %.2f) to (%.2f %.2f) um, %d nets" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [dict size $routes]]

# Other nets
# Their wire and via shapes inside the window become special wiring of the
# same net, and the rest of their wires goes. Their pins are disconnected,
# since the router wants an access point on every connected pin and then
# stopped with DRT-0300, and stay as obstacles.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routes [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire ""
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        if {$swire eq ""} {
          set swire [odb::dbSWire_create $net FIXED]
          incr held
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}

# Cells outside the window
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO route: $held nets held as $shapes special shapes, $removed cells outside the window left out"

detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "ECO route violations: $violations"
if {$violations > 0} {
  fail "$violations routing violations in the ECO window, see $reports/10_eco_drc.rpt"
}
foreach net [dict values $routes] {
  if {[$net getWire] eq "NULL"} {
    fail "[$net getName] is not routed"
  }
}

# New wires
set def [file rootname $::env(ECO_WIRES)].def
write_def $def
set records [def_net_records $def $routes]
file delete $def
if {[dict size $records] != [dict size $routes]} {
  fail "[dict size $records] of [dict size $routes] routed nets found in the DEF"
}
set file [open $::env(ECO_WIRES) w]
dict for {name record} $records {
  puts $file $record
}
close $file
