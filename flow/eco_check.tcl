# Rule check of the merged layout around the nets of the last ECO route
#
# The window route holds every other net as special wiring, and the router
# does not keep the end-of-line rules against those shapes (run R6: three
# Lef58EolKeepOut markers on M4 between a rerouted and a held net at
# sign-off). Here every net is ordinary wiring again, so the router's own
# check sees the whole rule set. The nets of each violation that touches a
# rerouted net are written out to be routed again.
source [file dirname [info script]]/common.tcl

load_checkpoint $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rerouted nets and the box of their wires
set rerouted [dict create]
set file [open $::env(ECO_WIRES)]
while {[gets $file record] >= 0} {
  if {[regexp {^\s*-\s+(\S+)} $record -> name]} {
    dict set rerouted $name 1
  }
}
close $file
if {[dict size $rerouted] == 0} {
  fail "no rerouted net in $::env(ECO_WIRES)"
}
set die [$block getDieArea]
set x0 [$die xMax]
set y0 [$die yMax]
set x1 [$die xMin]
set y1 [$die yMin]
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "$name has no wires to check"
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
}
set margin [expr {round($::env(ECO_ROUTE_MARGIN) * $dbu)}]
set x0 [expr {max([$die xMin], $x0 - $margin)}]
set y0 [expr {max([$die yMin], $y0 - $margin)}]
set x1 [expr {min([$die xMax], $x1 + $margin)}]
set y1 [expr {min([$die yMax], $y1 + $margin)}]
puts [format "ECO check box: (%.2f %.2f) to (%.2f %.2f) um, %d rerouted nets" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [dict size $rerouted]]

drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check

# Violations
# The check cuts shapes at the box's edge, which gives false markers there,
# so only markers a micron or more inside the box and on a rerouted net
# count.
set inner [expr {$dbu}]
set nets [dict create]
set count 0
set file [open $::env(ECO_CHECK_REPORT)]
set text [read $file]
close $file
foreach {match type sources bx0 by0 bx1 by1 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
  set names {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
    }
  }
  set touches 0
  foreach name $names {
    if {[dict exists $rerouted $name]} {
      set touches 1
    }
  }
  if {!$touches} continue
  if {$bx0 * $dbu < $x0 + $inner || $by0 * $dbu < $y0 + $inner || $bx1 * $dbu > $x1 - $inner || $by1 * $dbu > $y1 - $inner} continue
  puts "ECO check: $type on $layer at ($bx0 $by0): [join $names {, }]"
  incr count
  foreach name $names {
    dict set nets $name 1
  }
}
set total [regexp -all {violation type:} $text]
puts "ECO check: $count violations on rerouted nets, of $total markers in the box; [dict size $nets] nets to route again"
set file [open $::env(ECO_CHECK_NETS) w]
puts -nonewline $file [join [dict keys $nets] \n]
close $file
