# Routing windows of an ECO, and the cut-down copy of the block for one
# Nets whose boxes come within the flow's routing margin of each other share
# a window. A copy keeps only its own window's nets to route: the other
# unrouted nets lose their pins there.
source [file dirname [info script]]/../flow/common.tcl

load_checkpoint $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_ROUTE_MARGIN) * $dbu)}]

# Nets to route, with their pins and guides
set windows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] \
                     [list [$net getName]]]
}
if {![llength $windows]} {
  fail "no net without wires to route"
}

# Overlapping windows merge until none overlap
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1 names
    set rest {}
    foreach other $result {
      lassign $other ox0 oy0 ox1 oy1 other_names
      if {$ox1 > $x0 && $ox0 < $x1 && $oy1 > $y0 && $oy0 < $y1} {
        set x0 [expr {min($x0, $ox0)}]
        set y0 [expr {min($y0, $oy0)}]
        set x1 [expr {max($x1, $ox1)}]
        set y1 [expr {max($y1, $oy1)}]
        lappend names {*}$other_names
        set merged 1
      } else {
        lappend rest $other
      }
    }
    set result [linsert $rest end [list $x0 $y0 $x1 $y1 $names]]
  }
  set windows $result
}
set windows [lsort -integer -index 1 [lsort -integer -index 0 $windows]]

set file [open $::env(ECO1_WINDOWS) w]
set index 0
foreach window $windows {
  lassign $window x0 y0 x1 y1 names
  incr index
  puts [format "window %d: (%.2f %.2f) to (%.2f %.2f) um, %d nets" $index \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [llength $names]]
  puts $file [lsort -dictionary $names]
}
close $file

# Copy for one window
set chosen $::env(ECO1_WINDOW)
if {$chosen == 0} {
  exit 0
}
set keep [dict create]
foreach name [lindex $windows [expr {$chosen - 1}] 4] {
  dict set keep $name 1
}
set cut 0
foreach window $windows {
  foreach name [lindex $window 4] {
    if {[dict exists $keep $name]} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    incr cut
  }
}
puts "window $chosen: [dict size $keep] nets to route, $cut nets of other windows cut"
write_db $::env(ECO1_WINDOW_OUT)
