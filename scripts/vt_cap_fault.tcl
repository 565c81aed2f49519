# Copy of a database with every third LVT cell swapped to its SLVT twin,
# which puts the SLVT share above the cap
source [file dirname [info script]]/../flow/common.tcl

load_checkpoint $::env(VT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name] || $name in $::env(FILL_CELLS)} continue
  if {[incr index] % 3} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  if {![$inst swapMaster $twin]} {
    fail "could not make [$inst getName] a [$twin getName]"
  }
  incr swapped
}
puts "swapped $swapped of $index LVT cells to SLVT"
write_db $::env(VT_FAULT)
