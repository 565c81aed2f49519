# Cell outlines by unit, for the layout picture
source [file dirname [info script]]/common.tcl

load_checkpoint $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[regexp {^(g_lane\\\[\d+\\\]|g_lane\[\d+\]|u_[a-z_]+)} $name unit]} {
    regsub -all {\\|\[\d+\\?\]} $unit {} unit
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
