# Scan flops: every flop but the synchronizers becomes a scan flop
source [file dirname [info script]]/common.tcl

load_checkpoint $build/2_floorplan.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]

# Synchronizer flops keep their plain masters, because a scan mux in front of
# a synchronizer's first stage would put logic on the crossing.
set synchronizers [module_paths $::env(SYNC_MODULES)]
proc in_synchronizer {name} {
  global synchronizers
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# SE goes to scan_en now. SI is tied to the flop's own QN until the chains
# are stitched after global placement, so that the flop holds in shift and
# no extra tie cells are placed.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQN* [$master getName]] && ![string match DFFASR* [$master getName]]} continue
  if {[in_synchronizer [rtl_name $inst]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![string match DFFHQN* [$master getName]]} {
    fail "flop [$inst getName] ([$master getName]) has no scan equivalent"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set groups [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  # A flop whose output is unused gets a net, because the chain will need it.
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_q"]
  }
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$groups ne "NULL"} {
    $groups addInst $flop
  }
  incr swapped
}

set report [open $reports/scan_swap.txt w]
puts $report "scan flops: $swapped ($::env(SCAN_FLOP))"
puts $report "synchronizer flops kept: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts [exec cat $reports/scan_swap.txt]

write_checkpoint 3_scan
