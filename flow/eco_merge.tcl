# The new wires of an ECO route, written into the repaired database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_wires.tcl

load_checkpoint $::env(ECO_DB)
set block [ord::get_db_block]
unwire_pins $block $::env(ECO_UNWIRE)
if {[info exists ::env(ECO_UNWIRE_NETS)]} {
  unwire_nets $block $::env(ECO_UNWIRE_NETS)
}
set count [read_eco_wires $block $::env(ECO_WIRES)]
puts "ECO merge: wires of $count nets written"
if {![design_is_routed]} {
  fail "some nets are not routed after the ECO merge"
}
write_db $::env(ECO_OUT)
