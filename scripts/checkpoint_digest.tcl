# Canonical text of a checkpoint, for comparing two builds stage by stage
# (make digests). Instances, nets, guides and wires are listed by name, so
# that the text depends on the layout alone and never on the database's
# internal order.
#
#   DIGEST_DB   checkpoint to read
#   DIGEST_OUT  canonical text written
read_db $::env(DIGEST_DB)
set block [ord::get_db_block]
set out [open $::env(DIGEST_OUT) w]

# Outline and rows
puts $out "die [[$block getDieArea] ll] [[$block getDieArea] ur]"
puts $out "rows [llength [$block getRows]]"

# Ports
set lines {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend lines "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName] [lsort $boxes]"
}
puts $out [join [lsort $lines] \n]

# Instances
set lines {}
foreach inst [$block getInsts] {
  lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
puts $out [join [lsort $lines] \n]

# Nets with their pins and global-route guides
set lines {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend lines "net [$net getName] [$net getSigType] [$net isSpecial] pins [lsort $pins] guides [lsort $guides]"
}
puts $out [join [lsort $lines] \n]

# Wires, from the DEF, one record a net
set def [file rootname $::env(DIGEST_OUT)].def
write_def $def
set file [open $def]
set section ""
set records {}
set record ""
while {[gets $file line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} continue
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    if {$record ne ""} {
      lappend records $record
    }
    set record ""
    set section ""
    continue
  }
  if {$section eq ""} continue
  if {[regexp {^\s*- } $line] && $record ne ""} {
    lappend records $record
    set record ""
  }
  append record "$section [string trim $line] "
}
close $file
file delete $def
puts $out [join [lsort $records] \n]
close $out
