# Global placement, then scan chains stitched by placement
source [file dirname [info script]]/common.tcl

load_checkpoint $build/4_pdn.odb
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set block [ord::get_db_block]

# Port buffers
buffer_ports
settle_loose_cells

# Placement
set options {}
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options
estimate_parasitics -placement

# Scan chains
# A flop belongs to the clock port that its CLK pin reaches through clock
# gates and buffers. Chains 0 to 7 take the clk flops, chain 8 the ring_clk
# flops, so no chain crosses between the two clocks.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    fail "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# The clk flops are cut into eight chains of equal length by x, and each
# chain runs in a serpentine of horizontal bands.
set band [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
proc serpentine {flops} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set clk_chains [expr {$::env(SCAN_CHAINS) - 1}]
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine [dict get $domains ring_clk]]

# A port net takes no second port, so a chain ends on a flop whose QN
# drives no output of the block.
proc drives_port {inst} {
  return [llength [[[$inst findITerm QN] getNet] getBTerms]]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]
set index 0
foreach flops $chains {
  set clock [expr {$index < $clk_chains ? "clk" : "ring_clk"}]
  set position [llength $flops]
  while {[drives_port [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    if {[incr position -1] == 0} {
      fail "every flop of chain $index drives a port"
    }
  }

  set previous [port_net scan_in\[$index\]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out leaves its tie cell for the chain's last QN
  set out [$block findBTerm scan_out\[$index\]]
  set tie [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }

  puts $report [format "%-6d %-9s %7d  %s / %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
puts [exec cat $reports/scan_chains.txt]

# Every cell on the supply, including the port buffers and placement repairs
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  fail "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
}

# Every endpoint constrained in the functional mode
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::redirectStringEnd]
puts $unconstrained
set count [regexp -all -line {^\s+\S+} $unconstrained]
if {$count} {
  fail "$count unconstrained endpoints"
}

write_checkpoint 5_global_place
