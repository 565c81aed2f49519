# Timing models against flat timing of the same ports, edges and clocks
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/liberty.tcl

set design $::env(DESIGN)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)

set tolerance $::env(VIEW_CHECK_TOLERANCE)
set load $::env(VIEW_CHECK_LOAD)
set out [open $views/model_check.txt.new w]
set failures 0
proc note {text} {
  global out
  puts $out $text
  puts $text
}

proc port_group {name} {
  switch -glob -- $name {
    ref_* - tgt_* {return streams}
    pose_* - sums_* {return solver}
    ring_in_* - ring_out_* {return ring}
    rst_n - ring_rst_n {return resets}
    scan_* {return scan}
    default {return clocks}
  }
}
set groups {streams solver ring resets scan clocks}
set tree_notes {}

# Worst difference of one kind in one group, kept with its port
proc keep {table key difference label} {
  upvar $table worst
  if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
    dict set worst $key [list $difference $label]
  }
}

note "Timing models against flat timing of $::env(DESIGN).v with its SPEF, model less flat (ps)"
note "Arcs are compared without derates and uncertainty, as write_timing_model times the block;"
note "outputs are read at the $load fF of the port budgets plus the pin's own capacitance, as the top's timer"
note "counts it. An arc fails above $tolerance ps, and an output above that plus the delay that its table adds"
note "for the $load fF, which the model puts on the driver while flat timing sees it beyond the block's wire."
note "OCV is what the 5% derates add to each figure in flat timing, which no model carries."
note ""
set header [format "%-8s %-6s %5s  %-24s %-24s %-32s %-18s %-26s %s" group corner arcs setup hold "clock to output (allowed)" "clock tree" OCV "output spread"]
note $header
set details {}
set macro_arcs {}
foreach corner $::env(VIEW_CORNERS) {
  set model [read_model $views/${design}_$corner.lib]

  # Flat figures
  set plain {}
  set sinks {}
  set derated {}
  set clocks {}
  set trees {}
  set file [open $work/flat_$corner.txt]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      plain {
        if {[lindex $line 2] eq "tree"} {
          lassign $line - clock - low high sink
          if {[dict exists $trees $clock]} {
            lassign [dict get $trees $clock] other_low other_high
            set low [expr {min($low, $other_low)}]
            set high [expr {max($high, $other_high)}]
          }
          dict set trees $clock [list $low $high]
          dict set sinks [list $clock $sink] [list [lindex $line 3] [lindex $line 4]]
        } else {
          lassign $line - port rise_fall check clock value
          dict set plain [list $port $rise_fall $check $clock] [lrange $line 5 end]
        }
      }
      derated {
        dict set derated [lrange $line 1 end-2] [lrange $line end-1 end]
      }
      clock {
        dict set clocks [lindex $line 1] [lrange $line 2 end]
      }
    }
  }
  close $file
  if {![dict size $plain] || ![dict size $trees]} {
    fail "$work/flat_$corner.txt holds no flat figures"
  }

  # Model arcs
  set compared {}
  set allowances {}
  set worst {}
  set count {}
  set others {}
  dict for {pin arcs} [dict get $model arcs] {
    set group [port_group $pin]
    foreach arc $arcs {
      set type [dict get $arc timing_type]
      set clock [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
      switch $type {
        setup_rising - hold_rising {
          set check [lindex [split $type _] 0]
          set kinds {rise_constraint rise fall_constraint fall}
        }
        rising_edge {
          set check output
          set kinds {cell_rise rise cell_fall fall}
        }
        min_clock_tree_path - max_clock_tree_path {
          set side [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
          set value [lindex [dict get $arc tables cell_rise values] 0]
          if {![dict exists $trees $pin]} {
            lappend others "$pin $type (no flat tree)"
            continue
          }
          set difference [expr {$value - [lindex [dict get $trees $pin] $side]}]
          keep worst [list $group tree] $difference "$pin [lindex {min max} $side]"
          dict incr count $group
          continue
        }
        default {
          lappend others "$pin $type from $clock"
          continue
        }
      }
      foreach {kind rise_fall} $kinds {
        if {![dict exists $arc tables $kind]} continue
        set table [dict get $arc tables $kind]
        set allowance $tolerance
        if {$check eq "output"} {
          set index [dict get $table index_1]
          set values [dict get $table values]
          set total [expr {$load + [dict get $model capacitance $pin]}]
          set value [interpolate $index $values $total]
          set slope [expr {[interpolate $index $values [expr {$total + 1.0}]] - $value}]
          set allowance [expr {$tolerance + $slope * $load}]
          dict set allowances $group [expr {[dict exists $allowances $group] ? max([dict get $allowances $group], $allowance) : $allowance}]
        } else {
          set value [lindex [dict get $table values] 0]
        }
        set key [list $pin $rise_fall $check $clock]
        if {![dict exists $plain $key]} {
          lappend others "$pin $rise_fall $check from $clock (no flat path)"
          continue
        }
        dict set compared $key 1
        set flat [lindex [dict get $plain $key] 0]
        if {[lindex [dict get $plain $key] end] eq $::env(MACRO)} {
          dict set macro_arcs "$corner $pin $rise_fall $check" 1
        }
        set difference [expr {$value - $flat}]
        keep worst [list $group $check] $difference "$pin $rise_fall"
        dict incr count $group
        if {abs($difference) > $allowance} {
          incr failures
          lappend details [format "FAIL  %s %s %s %s from %s: model %.1f ps, flat %.1f ps, allowed %.1f ps (%s)" \
            $corner $pin $rise_fall $check $clock $value $flat $allowance [lrange [dict get $plain $key] 1 end]]
        }

        # OCV share of the flat figure, where the port's slack gives it
        if {$check eq "output"} {
          set derated_key [list $pin $rise_fall $clock output_max]
          if {[dict exists $derated $derated_key]} {
            keep worst [list $group ocv] [expr {[lindex [dict get $derated $derated_key] 0] - $flat}] "$pin $rise_fall"
          }
          set derated_key [list $pin $rise_fall $clock output_min]
          if {[dict exists $derated $derated_key]} {
            keep worst [list $group spread] [expr {$value - [lindex [dict get $derated $derated_key] 0]}] "$pin $rise_fall"
          }
        } elseif {[lindex [dict get $plain $key] 2] eq "check"} {
          set side [expr {$check eq "setup" ? "max" : "min"}]
          set derated_key [list $pin $rise_fall $side]
          if {[dict exists $derated $derated_key] && [dict exists $clocks $clock]} {
            lassign [dict get $derated $derated_key] slack arrival
            lassign [dict get $clocks $clock] period setup_uncertainty hold_uncertainty
            if {$check eq "setup"} {
              set pin_figure [expr {$period - $setup_uncertainty - $arrival - $slack}]
            } else {
              set pin_figure [expr {$arrival - $hold_uncertainty - $slack}]
            }
            keep worst [list $group ocv] [expr {$pin_figure - $flat}] "$pin $rise_fall $check"
          }
        }
      }
    }
  }

  # Flat paths that no arc carries
  dict for {key found} $plain {
    if {![dict exists $compared $key]} {
      lassign $key pin rise_fall check clock
      lappend others "$pin $rise_fall $check from $clock (no arc in the model)"
    }
  }
  foreach item $others {
    incr failures
    lappend details "FAIL  $corner $item"
  }

  foreach group $groups {
    if {![dict exists $count $group]} continue
    set cells {}
    foreach check {setup hold output tree ocv spread} {
      if {[dict exists $worst [list $group $check]]} {
        lassign [dict get $worst [list $group $check]] difference label
        if {$check eq "output"} {
          lappend cells [format "%+.1f %s (%.1f)" $difference $label [dict get $allowances $group]]
        } else {
          lappend cells [format "%+.1f %s" $difference $label]
        }
      } else {
        lappend cells "."
      }
    }
    note [format "%-8s %-6s %5d  %-24s %-24s %-32s %-18s %-26s %s" $group $corner [dict get $count $group] {*}$cells]
  }
  dict for {key range} $sinks {
    lassign $key clock sink
    lappend tree_notes [format "%s %s %s pins %.1f to %.1f ps" $corner $clock $sink {*}$range]
  }
}
note ""
note "Clock pins by kind: [join $tree_notes {; }]"
note "Arcs whose path ends or starts at a $::env(MACRO): [expr {[dict size $macro_arcs] ? [dict keys $macro_arcs] : {none}}]"
note ""
foreach line $details {
  note $line
}
note [expr {$failures ? "MODEL CHECK FAIL: $failures arcs" : "MODEL CHECK PASS"}]
close $out
file rename -force $views/model_check.txt.new $views/model_check.txt
if {$failures} {
  fail "$failures arcs of the timing models differ from flat timing"
}
