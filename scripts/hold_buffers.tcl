# Hold buffers of a database, traced to their endpoints and timed without them
source [file dirname [info script]]/../flow/common.tcl

set mode $::env(MODE)
set sdc [dict get {func SDC_FUNC shift SDC_SHIFT} $mode]
load_checkpoint $::env(HOLD_DB) {ss ff}
set ::clock_tree_built 1
set missing [read_constraints $::env($sdc)]
if {$missing} {
  fail "$missing constraints in $::env($sdc) match nothing"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Registers, clock gates and macros end a timing path at their inputs.
proc is_endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# The clock port that a clock pin reaches through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate_enable
  }
  if {[clock_root [$inst findITerm CLK]] eq "ring_clk"} {
    return ring_clk
  }
  switch $pin {
    SI {return scan_si}
    D {return data_d}
  }
  return other
}

# Hold buffer chains
# A chain starts at a hold buffer whose input is not driven by another one,
# and its loads are followed through logic to the registers, macros and
# ports that end the paths.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  fail "no hold buffers (hold*) in $::env(HOLD_DB)"
}

set cone_limit 2000
set chains {}
foreach head $hold_buffers {
  set driver [driver_of [[$head findITerm A] getNet]]
  if {$driver ne "" && [is_hold_buffer [$driver getInst]]} continue

  set buffers 1
  set endpoints {}
  set seen [dict create]
  set front [list [list [[$head findITerm Y] getNet] 1]]
  set cut 0
  while {[llength $front]} {
    lassign [lindex $front end] net direct
    set front [lrange $front 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_endpoint_cell $inst]} {
        lappend endpoints [list [endpoint_class $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[dict size $seen] > $cone_limit} {
        set cut 1
        set front {}
        break
      }
      # A hold buffer behind logic heads a chain of its own.
      set member [expr {$direct && [is_hold_buffer $inst]}]
      if {$member} {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] $member]
        }
      }
    }
  }
  lappend chains [list [$head getName] $buffers $cut [lsort -unique $endpoints]]
}

# Scan shift paths
# For every SI endpoint, the flop that launches into it and whether both
# hang on one leaf clock net or on two leaves of one parent buffer.
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}
proc parent_net {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    set input [[$driver getInst] findITerm CLK]
  }
  if {$input eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# Timing without the hold buffers
# remove_buffers of this build takes out every buffer whatever it is given,
# so each hold buffer is taken out by hand: its loads move to its input net.
set count [llength $hold_buffers]
set before [llength [$block getInsts]]
foreach inst $hold_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    fail "hold buffer [$inst getName] drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
set removed [expr {$before - [llength [$block getInsts]]}]
if {$removed != $count} {
  fail "$removed cells taken out for $count hold buffers"
}
estimate_parasitics -placement

# The timer's hold slack of every endpoint within the window, one corner at
# a time, from its endpoint report
set window 50
set slacks [dict create]
foreach corner {ss ff} {
  utl::redirectStringBegin
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $window -no_line_splits
  set log [utl::redirectStringEnd]
  set rows 0
  foreach line [split $log \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name cell required actual slack]} {
      set key [expr {$cell eq "output" ? $name : [string map {\\ {}} $name]}]
      if {![dict exists $slacks $corner $key]} {
        dict set slacks $corner $key $slack
      }
      incr rows
    }
  }
  if {$rows == 0} {
    fail "no endpoint read from the $corner hold report"
  }
  puts "$corner: $rows hold endpoints within $window ps"
}

# Worst endpoint of each chain
# An endpoint outside the report is timed with more slack than the window,
# or not timed at all in this mode, which is kept apart.
proc endpoint_slack {corner name} {
  global slacks window
  set key [string map {\\ {}} $name]
  if {[dict exists $slacks $corner $key]} {
    return [dict get $slacks $corner $key]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_port $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    fail "endpoint $name not found by the timer"
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return untimed
  }
  return above
}

set rows {}
foreach chain $chains {
  lassign $chain head buffers cut endpoints
  set worst ""
  foreach endpoint $endpoints {
    lassign $endpoint class name
    set ss [endpoint_slack ss $name]
    set ff [endpoint_slack ff $name]
    set rank 1e9
    foreach slack [list $ss $ff] {
      if {[string is double -strict $slack]} {
        set rank [expr {min($rank, $slack)}]
      } elseif {$slack eq "above"} {
        set rank [expr {min($rank, 1e8)}]
      }
    }
    if {$worst eq "" || $rank < [lindex $worst 0]} {
      set worst [list $rank $class $name $ss $ff]
    }
  }
  if {$worst eq ""} {
    set worst [list 1e9 none - untimed untimed]
  }
  lassign $worst rank class name ss ff

  # launching flop and leaf clock nets of a scan shift path
  set relation -
  if {$class eq "scan_si"} {
    set capture [[$block findInst [lindex [split $name /] 0]] findITerm SI]
    set net [$capture getNet]
    set launch ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set relation port
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst findITerm QN] ne "NULL"} {
        set launch $inst
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set relation logic
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$launch ne ""} {
      set capture_clock [clock_net [$capture getInst]]
      set launch_clock [clock_net $launch]
      if {$capture_clock eq $launch_clock} {
        set relation same_leaf
      } elseif {[parent_net $capture_clock] eq [parent_net $launch_clock]} {
        set relation sibling_leaf
      } else {
        set relation other_leaf
      }
    }
  }
  lappend rows [list $head $buffers $cut $class [string map {\\ {}} $name] $ss $ff [llength $endpoints] $relation]
}

set file [open $::env(HOLD_CHAINS) w]
puts $file "# hold buffer chains of $::env(HOLD_DB), mode $mode, slack without the hold buffers (ps)"
puts $file [format "%-12s %7s %3s %-11s %-8s %-8s %9s %-12s %s" head buffers cut class ss ff endpoints relation endpoint]
foreach row $rows {
  lassign $row head buffers cut class name ss ff endpoints relation
  puts $file [format "%-12s %7d %3d %-11s %-8s %-8s %9d %-12s %s" $head $buffers $cut $class $ss $ff $endpoints $relation $name]
}
close $file
puts "[llength $rows] chains of $count hold buffers written to $::env(HOLD_CHAINS)"
