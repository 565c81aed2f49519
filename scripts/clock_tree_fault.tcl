# Copy of a clock tree database with its longest buffered clock net driven
# by the weakest buffer, and the load pins of that net
source [file dirname [info script]]/../flow/common.tcl

load_checkpoint $::env(CLOCK_DB)
set block [ord::get_db_block]

# Buffer on the clock net with the largest box
set chosen NULL
set longest 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    if {$length > $longest} {
      set longest $length
      set chosen $inst
      set chosen_net $net
    }
  }
}
if {$chosen eq "NULL"} {
  fail "no buffer drives a clock net in $::env(CLOCK_DB)"
}

set weak BUFx2_ASAP7_75t_L
set loads {}
foreach iterm [$chosen_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts [format "weakening %s from %s to %s, %d loads over %.1f um" [$chosen getName] [[$chosen getMaster] getName] \
  $weak [llength $loads] [expr {double($longest) / [$block getDbUnitsPerMicron]}]]
if {![$chosen swapMaster [[ord::get_db] findMaster $weak]]} {
  fail "could not make [$chosen getName] a $weak"
}
write_db $::env(CLOCK_FAULT)
set file [open $::env(CLOCK_FAULT_LOADS) w]
puts $file [join $loads \n]
close $file
