# Hold buffer chains of both modes in one table by endpoint class
lassign $argv func_file shift_file

proc read_chains {path} {
  set rows [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match head* $line]} continue
    if {[llength $line] != 9} {
      puts "FAIL: $path: unreadable line '$line'"
      exit 1
    }
    dict set rows [lindex $line 0] $line
  }
  close $file
  if {[dict size $rows] == 0} {
    puts "FAIL: $path holds no chains"
    exit 1
  }
  return $rows
}
set func [read_chains $func_file]
set shift [read_chains $shift_file]
if {[lsort [dict keys $func]] ne [lsort [dict keys $shift]]} {
  puts "FAIL: $func_file and $shift_file list different chains"
  exit 1
}

proc fails {slack} {
  return [expr {[string is double -strict $slack] && $slack < 0}]
}
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return -
  }
  return [lindex $values [expr {$count / 2}]]
}
proc worst {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [tcl::mathfunc::min {*}$values]
}

# Totals by class
# A chain is needed by a mode when its worst endpoint misses hold there at
# either corner without the buffers. Slack figures are of the functional mode.
set classes {scan_si data_d macro port ring_clk gate_enable other none}
set totals [dict create]
foreach head [dict keys $func] {
  lassign [dict get $func $head] - buffers cut class ss ff endpoints relation
  lassign [dict get $shift $head] - - - - shift_ss shift_ff
  set in_func [expr {[fails $ss] || [fails $ff]}]
  set in_shift [expr {[fails $shift_ss] || [fails $shift_ff]}]
  dict incr totals $class,chains
  dict incr totals $class,buffers $buffers
  dict incr totals $class,cut $cut
  if {[fails $ff]} {
    dict incr totals $class,fail_ff $buffers
  } elseif {[fails $ss]} {
    dict incr totals $class,fail_ss $buffers
  } else {
    dict incr totals $class,margin $buffers
  }
  if {$in_func && $in_shift} {
    dict incr totals $class,both $buffers
  } elseif {$in_func} {
    dict incr totals $class,func $buffers
  } elseif {$in_shift} {
    dict incr totals $class,shift $buffers
  } else {
    dict incr totals $class,neither $buffers
  }
  if {$shift_ss eq "untimed" && $shift_ff eq "untimed"} {
    dict incr totals $class,untimed $buffers
  }
  if {[string is double -strict $ff]} {
    dict lappend totals $class,ff $ff
  }
  if {[string is double -strict $ss]} {
    dict lappend totals $class,ss $ss
  }
  if {$class eq "scan_si"} {
    dict incr totals $relation,relation_chains
    dict incr totals $relation,relation_buffers $buffers
    if {[string is double -strict $ff]} {
      dict lappend totals $relation,relation_ff $ff
    }
  }
}

proc total {key} {
  global totals
  return [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}]
}
proc list_of {key} {
  global totals
  return [expr {[dict exists $totals $key] ? [dict get $totals $key] : {}}]
}
proc sum_over {classes field} {
  set sum 0
  foreach class $classes {
    incr sum [total $class,$field]
  }
  return $sum
}
set used {}
foreach class $classes {
  if {[total $class,chains]} {
    lappend used $class
  }
}

puts "Hold buffer chains by the class of their worst endpoint, with the worst"
puts "endpoint's hold slack in the functional mode without the hold buffers (ps)."
puts "Buffers are split by where that endpoint first fails: at FF, at SS only, or"
puts "nowhere, so that only the repair margin asked for them."
puts ""
set format "%-11s %6s %7s %8s %8s %8s %8s %8s %8s %8s %4s"
puts [format $format class chains buffers "FF worst" "FF med" "SS worst" "SS med" "FF" "SS only" "margin" cut]
foreach class $used {
  puts [format $format $class [total $class,chains] [total $class,buffers] \
    [worst [list_of $class,ff]] [median [list_of $class,ff]] [worst [list_of $class,ss]] [median [list_of $class,ss]] \
    [total $class,fail_ff] [total $class,fail_ss] [total $class,margin] [total $class,cut]]
}
puts [format $format total [sum_over $used chains] [sum_over $used buffers] - - - - \
  [sum_over $used fail_ff] [sum_over $used fail_ss] [sum_over $used margin] [sum_over $used cut]]

puts ""
puts "The same buffers by the modes whose hold check fails without them, at SS or FF."
puts "'untimed' counts those whose endpoints the shift mode does not time at all."
puts ""
set format "%-11s %7s %8s %8s %8s %8s %8s"
puts [format $format class buffers "func" "shift" "both" "neither" "untimed"]
foreach class $used {
  puts [format $format $class [total $class,buffers] \
    [total $class,func] [total $class,shift] [total $class,both] [total $class,neither] [total $class,untimed]]
}
puts [format $format total [sum_over $used buffers] \
  [sum_over $used func] [sum_over $used shift] [sum_over $used both] [sum_over $used neither] [sum_over $used untimed]]

puts ""
puts "Scan shift chains by where the launching flop's clock comes from (functional mode)"
puts ""
set format "%-13s %6s %7s %8s %8s"
puts [format $format launch chains buffers "FF worst" "FF med"]
foreach relation {same_leaf sibling_leaf other_leaf port logic -} {
  if {[total $relation,relation_chains] == 0} continue
  puts [format $format $relation [total $relation,relation_chains] [total $relation,relation_buffers] \
    [worst [list_of $relation,relation_ff]] [median [list_of $relation,relation_ff]]]
}
