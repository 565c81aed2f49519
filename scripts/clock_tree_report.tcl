# Clock insertion delay, skew and slew over every register and macro clock pin
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/timing.tcl

set database $::env(CLOCK_DB)
set corners {ss tt ff}
load_checkpoint $database $corners
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]
# On the final layout, the parasitics that the sign-off run extracted
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  read_signoff_spef $::env(SPEF_DIR) $corners
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_REPORT) w]
proc note {text} {
  global out
  puts $out $text
  puts $text
}
note "database $database"

# Top of the tree
# Each clock port's net is followed three buffers deep, with the place of
# every buffer, so the trunk and its first branches can be seen.
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc show_branch {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set buffers {}
  set others 0
  foreach inst $loads {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      lappend buffers $inst
    } else {
      incr others
    }
  }
  note [format "%s%d buffers, %d other sinks" [string repeat "  " $depth] [llength $buffers] $others]
  foreach inst $buffers {
    note [format "%s%s %s at %s" [string repeat "  " $depth] [$inst getName] \
      [[$inst getMaster] getName] [location $inst]]
    if {$depth < 3} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          show_branch [$iterm getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  note [format "\n%s pin at (%.1f, %.1f)" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  show_branch [$bterm getNet] 1
}

# Sinks
# Every register clock pin, and the clock pin of every macro, which the
# timer also counts among the registers.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne $::env(MACRO)} {
    lappend sinks $pin register
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [sta::find_pin "[$inst getName]/clk"] macro
  }
}

# Rising arrival at a pin, by clock and corner, from the timer's own tags
# The arrival is taken midway between the early and the late path, as the
# port budgets' reference counts it. The late arrival alone carries the whole
# late derate and reads about 5% above that reference.
proc arrivals {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          dict lappend times [list $clock $corner] [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
  }
  set found {}
  dict for {key values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set found {*}$key $middle
  }
  return $found
}

sta::worst_slack -max
set times [dict create]
foreach {pin kind} $sinks {
  dict for {clock by_corner} [arrivals $pin] {
    dict for {corner time} $by_corner {
      dict lappend times [list $clock $corner $kind] $time
      dict lappend times [list $clock $corner all] $time
    }
  }
  if {$kind eq "macro"} {
    set macro_times([get_full_name $pin]) [arrivals $pin]
  }
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" [llength $values] $low \
    [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

note "\nInsertion delay at the clock pins, midway between early and late (ps)"
note [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach clock {clk ring_clk} {
  foreach corner $corners {
    foreach kind {all register macro} {
      set key [list $clock $corner $kind]
      if {[dict exists $times $key]} {
        note [format "%-9s %-6s %-9s %s" $clock $corner $kind [summary [dict get $times $key]]]
      }
    }
  }
}

# Port registers
# The registers that a port reaches, or is reached from, through logic
# alone. The port budgets count from their clock's mean arrival. scan_en
# and scan_mode are constant in this mode, and the clock ports are left out.
proc is_flop {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc port_flops {net forward} {
  set found {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front] && [dict size $seen] < 20000} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $inst 1
        if {[is_flop $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}
set port_clock_pins {}
set port_sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ring_clk scan_en scan_mode} || [$bterm getNet] eq "NULL"} continue
  set side [expr {[$bterm getIoType] eq "INPUT" ? "inputs" : "outputs"}]
  foreach inst [port_flops [$bterm getNet] [expr {$side eq "inputs"}]] {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin ne "NULL"} {
      dict set port_clock_pins [get_full_name $pin] $pin
      dict set port_sides [get_full_name $pin] $side 1
    }
  }
}
note "\nRegisters on port paths against their clock's mean (ps)"
note [format "%-9s %-6s %-8s %6s %8s %8s %8s  %s" clock corner ports count mean earliest latest "farthest register"]
set offsets [dict create]
dict for {name pin} $port_clock_pins {
  dict for {clock by_corner} [arrivals $pin] {
    dict for {corner time} $by_corner {
      set values [dict get $times [list $clock $corner register]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      foreach group [list all {*}[dict keys [dict get $port_sides $name]]] {
        dict lappend offsets [list $clock $corner $group] [list [expr {$time - $mean}] $name $mean]
      }
    }
  }
}
foreach clock {clk ring_clk} {
  foreach corner $corners {
    foreach group {all inputs outputs} {
      set key [list $clock $corner $group]
      if {![dict exists $offsets $key]} continue
      set items [dict get $offsets $key]
      set sorted [lsort -real -index 0 $items]
      set earliest [lindex $sorted 0 0]
      set latest [lindex $sorted end 0]
      set farthest [lindex $sorted [expr {abs($earliest) > abs($latest) ? 0 : "end"}]]
      lassign $farthest offset name mean
      note [format "%-9s %-6s %-8s %6d %8.1f %+8.1f %+8.1f  %s" $clock $corner $group [llength $items] $mean \
        $earliest $latest $name]
    }
  }
}

note "\nMacro clock pins (ps)"
foreach name [lsort [array names macro_times]] {
  set line [format "%-60s" $name]
  foreach corner $corners {
    append line [format " %s %6.1f" $corner [dict get $macro_times($name) clk $corner]]
  }
  note $line
}

# Slew
# The worst rising slew at register clock pins, at macro clock pins and at
# every input on a clock net (tree buffers and clock gates too), at each
# corner, with the number of pins over 60 ps, the specification's limit at
# the typical corner on this kit. A pin over it at tt fails the report.
set limit 60.0
set network {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend network [list $name [sta::find_pin $name]]
    }
  }
}

# A pin that the timer has no vertex for, or that no clock reaches, has no
# slew, so it is listed rather than passed.
proc clocked {pin corner} {
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ (\S+) \S+ \S+ [\^v] \(clock} [[$paths next] tag] -> found] && $found eq $corner} {
        $paths finish
        return 1
      }
    }
    $paths finish
  }
  return 0
}
proc slews {pins corner} {
  set scene [sta::find_scene $corner]
  set found {}
  set missing {}
  foreach item $pins {
    lassign $item name pin
    set worst ""
    if {$pin ne "NULL" && [clocked $pin $corner]} {
      foreach vertex [$pin vertices] {
        set text [$vertex slew_scenes_string rise [list $scene] max false 6]
        if {[string is double -strict $text]} {
          set slew [expr {[sta::time_ui_sta $text] * 1e12}]
          if {$worst eq "" || $slew > $worst} {
            set worst $slew
          }
        }
      }
    }
    if {$worst eq ""} {
      lappend missing $name
    } else {
      lappend found [list $worst $name]
    }
  }
  return [list [lsort -real -decreasing -index 0 $found] $missing]
}

set pins(register) {}
set pins(macro) {}
foreach {pin kind} $sinks {
  lappend pins($kind) [list [get_full_name $pin] $pin]
}
set pins(network) $network
note "\nWorst rising clock slew (ps)"
set late [dict create]
set unknown [dict create]
foreach corner $corners {
  foreach kind {register macro network} {
    lassign [slews $pins($kind) $corner] sorted missing
    set over 0
    foreach item $sorted {
      if {[lindex $item 0] > $limit} {
        incr over
      }
    }
    set line [format "%-3s %-8s pins %6d" $corner $kind [llength $pins($kind)]]
    if {[llength $sorted]} {
      append line [format "  worst %6.1f at %s" {*}[lindex $sorted 0]]
    }
    note [format "%s  over %.0f ps: %d  no slew: %d" $line $limit $over [llength $missing]]
    if {$corner eq "tt"} {
      foreach item [lrange $sorted 0 [expr {$over - 1}]] {
        note [format "      %6.1f %s" {*}$item]
        dict set late [lindex $item 1] [lindex $item 0]
      }
      foreach name $missing {
        note [format "      %6s %s" none $name]
        dict set unknown $name 1
      }
    }
  }
}

close $out

# Verdict at tt
set problems {}
if {[dict size $late]} {
  lassign [lsort -real -decreasing -index 1 -stride 2 $late] where slew
  lappend problems [format "%d clock tree %s over %.0f ps at tt, worst %.1f ps at %s" [dict size $late] \
    [expr {[dict size $late] == 1 ? "pin" : "pins"}] $limit $slew $where]
}
if {[dict size $unknown]} {
  lappend problems [format "%d clock tree %s without a slew at tt, first %s" [dict size $unknown] \
    [expr {[dict size $unknown] == 1 ? "pin" : "pins"}] [lindex [dict keys $unknown] 0]]
}
if {[llength $problems]} {
  fail [join $problems ", and "]
}
