# Scan chains reordered along the clock tree, sourced by the tree stage
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_arrival {inst} {
  return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}

# Scan flops below a clock net, depth first. At every net the branches come
# first, in falling order of their mean arrival, and then the flops on the
# net itself, latest first. Most links of a chain in this order then join
# two flops of one leaf net, and the rest join neighbouring branches, so
# that the skew left on a shift path is that of the last few tree stages.
proc tree_order {net} {
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [list [clock_arrival $inst] $inst]
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match DFF* $master]} continue
    set below [output_net $inst]
    if {$below eq "NULL"} continue
    set order [tree_order $below]
    if {[llength $order]} {
      set sum 0.0
      foreach flop $order {
        set sum [expr {$sum + [lindex $flop 0]}]
      }
      lappend branches [list [expr {$sum / [llength $order]}] $order]
    }
  }
  set order {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend order {*}[lindex $branch 1]
  }
  lappend order {*}[lsort -real -decreasing -index 0 $flops]
  return $order
}

# The flops of a chain in shift order, from its scan input through the
# buffers that repair put on the chain
proc chain_flops {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out "scan_out\[$index\]"
  set flops {}
  while 1 {
    set next NULL
    set ended 0
    set front [list $net]
    for {set depth 0} {$depth < 16 && $next eq "NULL" && !$ended && [llength $front]} {incr depth} {
      set ahead {}
      foreach hop $front {
        foreach bterm [$hop getBTerms] {
          if {[$bterm getName] eq $out} {
            set ended 1
          }
        }
        foreach iterm [$hop getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend ahead [output_net $inst]
          }
        }
      }
      set front $ahead
    }
    if {$ended && $next eq "NULL"} {
      return $flops
    }
    if {$next eq "NULL" || $ended} {
      fail "scan chain $index breaks after [llength $flops] flops"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

set chain_clocks {}
for {set index 0} {$index < $::env(SCAN_CHAINS) - 1} {incr index} {
  lappend chain_clocks clk
}
lappend chain_clocks ring_clk

set rank [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set position 0
  foreach flop [tree_order [[$block findBTerm $clock] getNet]] {
    dict set rank [[lindex $flop 1] getName] $position
    incr position
  }
}

# Restitching
# Each chain keeps its flops, its first flop at scan_in and its last at
# scan_out, so its length and port paths stay as placement left them. The
# flops between are stitched in tree order.
set freed {}
set index 0
foreach clock $chain_clocks {
  set flops [chain_flops $index]
  set keyed {}
  foreach inst [lrange $flops 1 end-1] {
    if {![dict exists $rank [$inst getName]]} {
      fail "scan flop [$inst getName] of chain $index is not below $clock"
    }
    lappend keyed [list [dict get $rank [$inst getName]] $inst]
  }
  set order [list [lindex $flops 0]]
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  lappend order [lindex $flops end]

  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    lappend freed [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set check [chain_flops $index]
  if {$check ne $order} {
    fail "scan chain $index reads back [llength $check] flops out of order"
  }
  puts [format "scan chain %d on %s: %d flops, leaf changes %d before and %d after" \
    $index $clock [llength $order] [leaf_changes $flops] [leaf_changes $order]]
  incr index
}

# Buffers that only fed the old links
set removed 0
set freed [lsort -unique $freed]
while {[llength $freed]} {
  set net [$block findNet [lindex $freed end]]
  set freed [lrange $freed 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend freed [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "buffers left without loads by the restitching, removed: $removed"
