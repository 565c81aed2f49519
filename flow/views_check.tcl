# Checks of the hand-off views against the database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/liberty.tcl

set design $::env(DESIGN)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)

set out [open $views/checks.txt w]
set failures 0
proc note {text} {
  global out
  puts $out $text
  puts $text
}
proc verdict {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  note "[expr {$ok ? {PASS} : {FAIL}}]  $text"
}

# Ports that every view must carry, as the database has them
set signal_ports {}
set supply_ports {}
set file [open $work/ports.txt]
while {[gets $file line] >= 0} {
  lassign $line name direction use
  if {$use in {POWER GROUND}} {
    dict set supply_ports $name $use
  } else {
    dict set signal_ports $name $direction
  }
}
close $file
note "database: [dict size $signal_ports] signal port bits, supplies [dict keys $supply_ports]"

# Names missing or surplus, and directions that differ, against the database
proc compare_ports {found} {
  global signal_ports
  set missing {}
  set surplus {}
  set turned {}
  dict for {name direction} $signal_ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $signal_ports $name]} {
      lappend surplus $name
    }
  }
  set text "[dict size $found] port bits"
  foreach {label names} [list missing $missing surplus $surplus "other direction" $turned] {
    if {[llength $names]} {
      append text ", $label [llength $names] ([lrange $names 0 4])"
    }
  }
  return [list [expr {[llength $missing] + [llength $surplus] + [llength $turned] == 0}] $text]
}

# GDS
set gds $views/$design.gds
verdict [expr {[file size $gds] > 0 && ![catch {exec cmp -s $gds $::env(VIEW_GDS)}]}] \
  "$design.gds: [file size $gds] bytes, compared with [file tail $::env(VIEW_GDS)]"

# Netlist
set netlist_ports {}
set masters {}
set file [open $views/$design.v]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^module (\S+)} $line -> name]} {
    set inside [expr {$name eq $design}]
  } elseif {!$inside} {
    continue
  } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master]} {
    dict incr masters $master
  }
}
close $file
lassign [compare_ports $netlist_ports] ok text
verdict $ok "$design.v: $text"
set physical 0
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
  if {[dict exists $masters $master]} {
    incr physical [dict get $masters $master]
  }
}
set macros [expr {[dict exists $masters $::env(MACRO)] ? [dict get $masters $::env(MACRO)] : 0}]
note "      [tcl::mathop::+ {*}[dict values $masters]] instances, $macros $::env(MACRO), $physical fill, decap or tap cells"

# Abstract
# Shapes are compared in database units, one {layer x0 y0 x1 y1} a rectangle.
read_db $work/ports.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc shape {layer corners} {
  global dbu
  return [list $layer {*}[lmap number $corners {expr {round($number * $dbu)}}]]
}
set lef_shapes {}
set lef_origin {}
set lef_size {}
set lef_ports {}
set lef_supplies {}
set pin_layers {}
set obstructions {}
set pin ""
set section ""
set file [open $views/$design.lef]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size "[lindex $words 1] x [lindex $words 3] um"
      set lef_size [lmap number [list [lindex $words 1] [lindex $words 3]] {expr {round($number * $dbu)}}]
    }
    FOREIGN - ORIGIN {
      dict set lef_origin [lindex $words 0] [lrange $words end-2 end-1]
    }
    PIN {
      set pin [lindex $words 1]
      set section pin
      set use SIGNAL
      set direction ""
      set layers {}
    }
    DIRECTION {
      set direction [string tolower [lindex $words 1]]
    }
    USE {
      set use [lindex $words 1]
    }
    OBS {
      set section obs
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$section eq "pin"} {
        dict incr layers $layer
        dict lappend lef_shapes $pin [shape $layer [lrange $words 1 4]]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer [lrange $words 1 4]
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        if {$use in {POWER GROUND}} {
          dict set lef_supplies $pin [list $use $layers]
        } else {
          dict set lef_ports $pin $direction
          foreach layer [dict keys $layers] {
            dict incr pin_layers $layer
          }
        }
        set section ""
      } elseif {$section eq "obs"} {
        set section ""
      }
    }
  }
}
close $file
lassign [compare_ports $lef_ports] ok text
verdict $ok "$design.lef: $size, $text, signal pins on [lsort [dict keys $pin_layers]]"
dict for {name use} $supply_ports {
  set layers [expr {[dict exists $lef_supplies $name] ? [lindex [dict get $lef_supplies $name] 1] : {}}]
  set ok [expr {[dict exists $lef_supplies $name] && [lindex [dict get $lef_supplies $name] 0] eq $use
    && [dict exists $layers M8] && [dict exists $layers M9]}]
  verdict $ok "      supply pin $name ($use): shapes by layer $layers"
}
set blocked {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[dict exists $obstructions $layer]} {
    lappend blocked $layer
  }
}
set box [expr {[dict exists $obstructions M1] ? [lindex [dict get $obstructions M1] 0] : "none"}]
verdict [expr {[llength $blocked] == 7}] \
  "      obstruction on M1 to M7: $blocked, M1 box $box, also on [lsort [dict keys [dict remove $obstructions {*}$blocked]]]"

# Abstract against the database
# The abstract must carry every port shape of the database exactly, and
# the supply straps of the two top layers, which are the block's supply
# pins.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set origin_ok [expr {[$die xMin] == 0 && [$die yMin] == 0
  && [lmap number [dict get $lef_origin FOREIGN] {expr {round($number * $dbu)}}] eq {0 0}}]
verdict [expr {$origin_ok && $lef_size eq [list [$die dx] [$die dy]]}] \
  "      outline [format {%.3f x %.3f} [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] um from (0, 0) in the database, abstract $size, FOREIGN [dict get $lef_origin FOREIGN]"

set db_shapes {}
set db_supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend db_shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set differ {}
dict for {name shapes} $db_shapes {
  set lef [expr {[dict exists $lef_shapes $name] ? [lsort [dict get $lef_shapes $name]] : {}}]
  if {$lef ne [lsort $shapes]} {
    lappend differ "$name (database [lsort $shapes], abstract $lef)"
  }
}
foreach name [dict keys $lef_shapes] {
  if {![dict exists $db_shapes $name] && ![dict exists $supply_ports $name]} {
    lappend differ "$name (not in the database)"
  }
}
set shape_count [llength [concat {*}[dict values $db_shapes]]]
verdict [expr {![llength $differ]}] \
  "      signal pin shapes: $shape_count in the database, [llength $differ] pins differ in the abstract [lrange $differ 0 2]"

# Supply straps
# The supply pins are the straps of the two top layers and the pin
# shapes that the grid leaves where they meet the outline.
set top_layers {M8 M9}
dict for {name use} $supply_ports {
  set net [$block findNet $name]
  set straps {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $top_layers} {
          lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]
  set lef [expr {[dict exists $lef_shapes $name] ? [dict get $lef_shapes $name] : {}}]
  set missing 0
  foreach strap $straps {
    if {$strap ni $lef} {
      incr missing
    }
  }
  set surplus 0
  foreach item $lef {
    if {$item ni $straps} {
      incr surplus
    }
  }
  set counts {}
  foreach layer $top_layers {
    lappend counts "[llength [lsearch -all -index 0 $straps $layer]] on $layer"
  }
  verdict [expr {[llength $straps] && !$missing && !$surplus}] \
    "      supply straps of $name: [join $counts {, }] in the database, $missing missing from the abstract, $surplus other shapes"
}

# Obstructions
# Every routing layer up to the top supply layer is blocked over the whole
# outline, so the top routes nothing over the block. The kit's Pad layer
# lies above and the block draws nothing on it.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex $top_layers end]] getRoutingLevel]
set drawn {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend drawn [$layer getName]
  }
}
set open_layers {}
foreach layer $drawn {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign [lrange [shape $layer $box] 1 end] x0 y0 x1 y1
      if {$x0 <= [$die xMin] && $y0 <= [$die yMin] && $x1 >= [$die xMax] && $y1 >= [$die yMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
verdict [expr {![llength $open_layers]}] \
  "      routing layers [join $drawn {, }] blocked over the whole outline, except [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Pins by edge
# A pin must touch the outline. The summary gives each edge's ports and
# where they lie along it, for the integration notes.
set by_edge {}
set layers_of {}
set inside {}
dict for {name shapes} $db_shapes {
  set edge ""
  foreach item $shapes {
    lassign $item layer x0 y0 x1 y1
    if {$y0 == [$die yMin]} {
      set edge south
      set along [expr {($x0 + $x1) / 2}]
    } elseif {$y1 == [$die yMax]} {
      set edge north
      set along [expr {($x0 + $x1) / 2}]
    } elseif {$x0 == [$die xMin]} {
      set edge west
      set along [expr {($y0 + $y1) / 2}]
    } elseif {$x1 == [$die xMax]} {
      set edge east
      set along [expr {($y0 + $y1) / 2}]
    }
  }
  if {$edge eq ""} {
    lappend inside $name
    continue
  }
  set base [regsub {\[\d+\]$} $name {}]
  dict lappend by_edge $edge [list $base $along $layer]
}
verdict [expr {![llength $inside]}] "      every signal pin on the outline, [llength $inside] inside [lrange $inside 0 4]"
foreach edge {south north west east} {
  if {![dict exists $by_edge $edge]} continue
  set pins [dict get $by_edge $edge]
  set groups {}
  foreach item $pins {
    lassign $item base along layer
    dict lappend groups $base $along
    dict set layers_of $edge $layer 1
  }
  set text {}
  foreach base [lsort [dict keys $groups]] {
    set places [dict get $groups $base]
    set low [expr {[tcl::mathfunc::min {*}$places] / double($dbu)}]
    set high [expr {[tcl::mathfunc::max {*}$places] / double($dbu)}]
    lappend text [format "%s %d %.1f-%.1f" $base [llength $places] $low $high]
  }
  note "      $edge edge on [dict keys [dict get $layers_of $edge]]: [llength $pins] pins, [join $text {, }] um"
}

# Constraints
# The functional view must be the finish stage's file but for the
# escaped port names.
proc sdc_lines {path} {
  set file [open $path]
  set lines [lsort [split [string map {\\[ [ \\] ]} [read $file]] "\n"]]
  close $file
  return $lines
}
set ours [sdc_lines $views/$design.sdc]
if {[file exists $::env(VIEW_SDC)]} {
  set count {}
  foreach line $ours {
    dict incr count $line
  }
  foreach line [sdc_lines $::env(VIEW_SDC)] {
    dict incr count $line -1
  }
  set differ 0
  dict for {line number} $count {
    incr differ [expr {abs($number)}]
  }
  verdict [expr {$differ == 0}] "$design.sdc: [llength $ours] lines, $differ differ from [file tail $::env(VIEW_SDC)] beyond port names"
} else {
  verdict 0 "$design.sdc: no [file tail $::env(VIEW_SDC)] to compare with"
}
foreach name [list $design ${design}_shift] {
  set text [join [sdc_lines $views/$name.sdc] "\n"]
  note "      $name.sdc: [regexp -all -line {^set_input_delay} $text] input and [regexp -all -line {^set_output_delay} $text] output delays, [regexp -all -line {^set_driving_cell} $text] driving cells, case analysis [regexp -all -line -inline {^set_case_analysis \S+ .*$} $text]"
}

# Parasitics
foreach corner $::env(VIEW_CORNERS) {
  set spef $views/${design}_$corner.spef
  set names {}
  set spef_ports {}
  set section ""
  set design_name ""
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design_name]} continue
    if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} continue
    if {[regexp {^\*(D_NET|R_NET|POWER_NETS|GROUND_NETS|DEFINE)} $line]} break
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
      dict set names $key $name
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> key direction]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      dict set spef_ports $name [dict get {I input O output B inout} $direction]
    }
  }
  close $file
  set file [open $work/corner_$corner.txt]
  set parasitics [lindex [read $file] 1]
  close $file
  lassign [compare_ports $spef_ports] ok text
  verdict [expr {$ok && $design_name eq $design}] "[file tail $spef]: design $design_name, $text, parasitics $parasitics"
}

# Timing models
# The worst of rise and fall of one arc, at a load in fF for a delay table
proc arc_value {model pin clock type {load 0}} {
  if {![dict exists $model arcs $pin]} {
    return ""
  }
  set worst ""
  foreach arc [dict get $model arcs $pin] {
    set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
    if {$related ne $clock || [dict get $arc timing_type] ne $type} continue
    dict for {kind table} [dict get $arc tables] {
      set values [dict get $table values]
      if {[dict exists $table index_1]} {
        set value [interpolate [dict get $table index_1] $values $load]
      } else {
        set value [lindex $values 0]
      }
      set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
    }
  }
  return $worst
}

# Sample ports of each clock, read at the output load of the port budgets
set samples {clk {ref_tvalid sums_valid} ring_clk {ring_in_valid ring_out_valid}}
set sample_load 4.0
set figures {}
foreach corner $::env(VIEW_CORNERS) {
  set lib ${design}_$corner.lib
  set model [read_model $views/$lib]

  # The model writer gives the supplies as plain pins.
  set ports [dict get $model ports]
  set supplies {}
  foreach name [dict keys $supply_ports] {
    if {[dict exists $ports $name]} {
      lappend supplies "$name ([dict get $ports $name])"
      dict unset ports $name
    }
  }
  lassign [compare_ports $ports] ok text
  verdict $ok "$lib: $text, supplies as pins [join $supplies {, }], [dict get $model voltage] V, [dict get $model temperature] C"
  set clocks [lsort [dict get $model clocks]]
  verdict [expr {$clocks eq [lsort [dict keys $samples]]}] "      clock pins: $clocks"
  dict for {clock ports} $samples {
    lassign $ports input output
    set count 0
    foreach pin [dict keys [dict get $model arcs]] {
      foreach arc [dict get $model arcs $pin] {
        if {[dict exists $arc related_pin] && [dict get $arc related_pin] eq $clock} {
          incr count
        }
      }
    }
    set setup [arc_value $model $input $clock setup_rising]
    set hold [arc_value $model $input $clock hold_rising]
    set output_delay [arc_value $model $output $clock rising_edge $sample_load]
    set latency_min [arc_value $model $clock "" min_clock_tree_path]
    set latency_max [arc_value $model $clock "" max_clock_tree_path]
    set read [expr {$count > 0 && [llength [list {*}$setup {*}$hold {*}$output_delay {*}$latency_min {*}$latency_max]] == 5}]
    if {$read} {
      dict set figures $corner $output $output_delay
      dict set figures $corner $clock $latency_max
      set text [format "%d arcs on %s, %s setup %.1f hold %.1f, %s from clock %.1f ps at %.0f fF, clock tree %.1f to %.1f ps" \
        $count $clock $input $setup $hold $output $output_delay $sample_load $latency_min $latency_max]
    } else {
      set text "$count arcs on $clock, sample arcs of $input or $output or the clock tree not found"
    }
    verdict $read "      $text"
  }
}

# A fast model must be faster. With the slow corner loaded beside it,
# the fast model got the slow clock-to-output delays, less only a few ps
# in the output driver, while its clock tree arcs were right. So the
# clock-to-output delay must gain at least half of the speed-up of the
# model's own clock tree.
if {"ss" in $::env(VIEW_CORNERS) && "ff" in $::env(VIEW_CORNERS)} {
  dict for {clock ports} $samples {
    set output [lindex $ports 1]
    if {[dict exists $figures ss $output] && [dict exists $figures ff $output]} {
      set ratio [expr {[dict get $figures ff $output] / [dict get $figures ss $output]}]
      set tree_ratio [expr {[dict get $figures ff $clock] / [dict get $figures ss $clock]}]
      verdict [expr {$ratio < (1.0 + $tree_ratio) / 2}] [format "%s from %s: ff %.1f ps against ss %.1f ps (%.2f), clock tree %.2f" \
        $output $clock [dict get $figures ff $output] [dict get $figures ss $output] $ratio $tree_ratio]
    } else {
      verdict 0 "$output from $clock: no figure at ss or ff"
    }
  }
} else {
  verdict 0 "the models at ss and ff are not both written"
}

close $out
if {$failures} {
  fail "$failures checks of the views failed"
}
