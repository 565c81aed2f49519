# Flat timing of the hand-off netlist at one corner, for the model check
source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)

set corner $::env(VIEW_CORNER)
read_kit [list $corner]
read_verilog $views/$design.v
link_design $design
set spef $views/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
set missing [read_constraints $::env(VIEW_MODEL_SDC)]
if {$missing} {
  fail "$missing constraints in $::env(VIEW_MODEL_SDC) match nothing"
}

# The model constraints leave the output load out, so the budget's load is
# set here. A load set after the parasitics is timed wrongly until they are
# read again.
set_load $::env(VIEW_CHECK_LOAD) [all_outputs]
read_spef $spef

set ps [expr {1e12}]
set out [open $work/flat_$corner.txt.new w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

proc cell_name {pin} {
  return [[[$pin instance] cell] name]
}

# Latest or earliest arrival of each clocked path at an output, against
# its launching clock edge
proc output_arrivals {name side} {
  global ps
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  set found {}
  foreach rise_fall {rise fall} {
    set paths [$vertex path_iterator $rise_fall $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]\S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * $ps}]
      set key [list $rise_fall $clock]
      if {![dict exists $found $key] || ($side eq "max" ? $time > [lindex [dict get $found $key] 0] : $time < [lindex [dict get $found $key] 0])} {
        set start [[$path start_path] pin]
        dict set found $key [list $time [get_full_name $start] [cell_name $start]]
      }
    }
    $paths finish
  }
  return $found
}

# Pass 1: the constraints as read, with the OCV derates and the port
# delays. Setup and hold at an input pin follow from its slack, its
# arrival and the clock's period and uncertainty.
foreach name $inputs {
  set pin [sta::get_port_pin [get_ports $name]]
  foreach rise_fall {rise fall} {
    foreach side {max min} {
      set slack [get_property $pin slack_${side}_$rise_fall]
      set arrival [get_property $pin arrival_${side}_$rise_fall]
      if {![string is double -strict $slack] || ![string is double -strict $arrival]} continue
      set slack [expr {[sta::time_ui_sta $slack] * $ps}]
      set arrival [expr {[sta::time_ui_sta $arrival] * $ps}]
      if {abs($slack) > 1e6} continue
      puts $out [list derated $name $rise_fall $side $slack $arrival]
    }
  }
}
foreach name $outputs {
  foreach side {max min} {
    dict for {key found} [output_arrivals $name $side] {
      puts $out [list derated $name {*}$key output_$side [lindex $found 0] 0]
    }
  }
}

# Period and uncertainty of each clock, from one input path that it
# captures: the required time is the capture edge and the clock's
# latency, less the uncertainty and the check for setup, plus both for
# hold.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [expr {[sta::time_ui_sta [get_property $clock period]] * $ps}]
  set found {}
  foreach side {max min} {
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -to $clock -path_delay $side \
        -group_path_count 10 -endpoint_path_count 1] {
      if {![$end is_check]} continue
      set required [expr {[$end data_required_time] * $ps}]
      set latency [expr {[$end target_clk_delay] * $ps}]
      set margin [expr {[$end margin] * $ps}]
      if {$side eq "max"} {
        dict set found setup [expr {$period + $latency - $margin - $required}]
      } else {
        dict set found hold [expr {$required - $latency - $margin}]
      }
      break
    }
  }
  if {[dict size $found] != 2} {
    fail "no input path captured by $name to read its uncertainty from"
  }
  puts $out [list clock $name $period [dict get $found setup] [dict get $found hold]]
}

# Pass 2: without derates, as write_timing_model times the block. Each
# register check reached from an input edge gives data delay less the
# capture clock's latency plus the check (setup), or the reverse (hold).
unset_timing_derate
set endpoints $::env(VIEW_CHECK_ENDPOINTS)
foreach name $inputs {
  foreach rise_fall {rise fall} {
    set ends [find_timing_paths -${rise_fall}_from [get_ports $name] -path_delay min_max \
      -group_path_count $endpoints -endpoint_path_count 1]
    if {[llength $ends] >= $endpoints} {
      fail "$name: $endpoints or more endpoints, raise VIEW_CHECK_ENDPOINTS"
    }
    set worst {}
    foreach end $ends {
      if {[$end target_clk] eq "NULL" || !([$end is_check] || [$end is_path_delay])} continue
      set side [$end min_max]
      set start [[$end path] start_path]
      set data [expr {[$end data_arrival_time] - [$start arrival]}]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {$side eq "max"} {
        set value [expr {($data - $latency + $margin) * $ps}]
      } else {
        set value [expr {($latency - $data + $margin) * $ps}]
      }
      set key [list [expr {$side eq "max" ? "setup" : "hold"}] [get_name [$end target_clk]]]
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value [get_full_name [$end pin]] [expr {[$end is_path_delay] ? "bound" : "check"}] \
          [cell_name [$end pin]]]
      }
    }
    dict for {key found} $worst {
      lassign $key check clock
      puts $out [list plain $name $rise_fall $check $clock {*}$found]
    }
  }
}
foreach name $outputs {
  dict for {key found} [output_arrivals $name max] {
    lassign $key rise_fall clock
    puts $out [list plain $name $rise_fall output $clock {*}$found]
  }
}

# Clock tree: earliest and latest arrival at the register and macro
# clock pins
set trees {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set sink [expr {[cell_name $pin] eq $::env(MACRO) ? "macro" : "register"}]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]\S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      dict lappend trees [list $clock $sink] [expr {[$path arrival] * $ps}]
    }
    $paths finish
  }
}
dict for {key times} $trees {
  lassign $key clock sink
  puts $out [list plain $clock tree [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sink [llength $times]]
}
close $out
file rename -force $work/flat_$corner.txt.new $work/flat_$corner.txt
