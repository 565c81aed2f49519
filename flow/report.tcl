# Timing, Vt and utilization reports of the block, one mode a run
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

# The latest stage's database unless REPORT_DB names one
if {[info exists ::env(REPORT_DB)] && $::env(REPORT_DB) ne ""} {
  set database $::env(REPORT_DB)
} else {
  foreach stage {final 9_detail_route 8_global_route 7_cts 6_detail_place} {
    set database $build/$stage.odb
    if {[file exists $database]} break
  }
}
puts "database $database"

set mode $::env(MODE)
set corners {ss tt ff}
load_checkpoint $database $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Once the tree is built the clock port drives only its root buffers, and
# the port delays then count from the registers' mean arrival.
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 10}]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set missing [read_constraints $::env(SDC_[string toupper $mode])]

# On the final layout, the parasitics that the sign-off run extracted
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  read_signoff_spef $::env(SPEF_DIR) $corners
}

# Lane loop group: every path into a lane's sum registers, which are found
# by name (LANE_SUMS) and must each sit on a one-cycle loop, their output
# reaching their own D input through logic alone.
proc is_flop {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}
proc on_loop {flop} {
  set seen [dict create]
  set front [list [[$flop findITerm QN] getNet]]
  while {[llength $front] && [dict size $seen] < 4000} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $flop && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[dict exists $seen $inst] || [is_flop $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set lane_paths [module_paths $::env(LANE_MODULE)]
set sum_cells {}
set off_loop {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set name [rtl_name $inst]
  set named 0
  foreach pattern $::env(LANE_SUMS) {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  if {!$named} continue
  foreach path $lane_paths {
    if {[string first "$path." $name] == 0} {
      lappend sum_cells [sta::find_instance [$inst getName]]
      if {![on_loop $inst]} {
        lappend off_loop $name
      }
      break
    }
  }
}
if {[llength $sum_cells] == 0} {
  fail "no lane register matches $::env(LANE_SUMS)"
}
if {[llength $off_loop]} {
  fail "[llength $off_loop] lane sum registers are on no loop: [lrange $off_loop 0 4]"
}
group_path -name lane_loop -to $sum_cells

set out [open $reports/timing_$mode.rpt w]
set summary [open $reports/summary_$mode.txt w]
proc note {text} {
  global summary
  puts $summary $text
  puts $text
}
note "mode $mode"
note "constraints that match nothing: $missing"

# Slack by corner
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  note [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}

# Lane loop at each corner, and its cells by Vt
# A search frees the paths of the one before, so each is read at once.
# In shift mode the scan muxes cut the loop, which then has no timed path.
proc slack_ps {end} {
  if {$end eq "" || [catch {expr {[$end slack] * 1e12}} slack] || abs($slack) > 1e6} {
    return "none"
  }
  return [format %.1f $slack]
}
set loop_cells [dict create]
foreach corner $corners {
  set ends [find_timing_paths -path_group lane_loop -path_delay max -scenes $corner \
    -group_path_count [llength $sum_cells] -endpoint_path_count 1 -sort_by_slack]
  set count [llength $ends]
  set worst [slack_ps [lindex $ends 0]]
  if {$corner eq "ss"} {
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
          dict set loop_cells [get_full_name $inst] [get_property $inst ref_name]
        }
      }
    }
  }
  set hold_ends [find_timing_paths -path_group lane_loop -path_delay min -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  set worst_hold [slack_ps [lindex $hold_ends 0]]
  set loops [find_timing_paths -from $sum_cells -to $sum_cells -path_delay max -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  set worst_loop [slack_ps [lindex $loops 0]]
  note [format "%-3s lane_loop setup WNS %8s ps  hold WNS %8s ps  (%d endpoints), sum to sum %8s ps" \
    $corner $worst $worst_hold $count $worst_loop]
}

proc vt_of {master} {
  if {[string match *_SL $master]} {
    return SLVT
  } elseif {[string match *_L $master]} {
    return LVT
  } elseif {[string match *_R $master]} {
    return RVT
  }
  return other
}

set mix [dict create LVT 0 RVT 0 SLVT 0 other 0]
dict for {name master} $loop_cells {
  dict incr mix [vt_of $master]
}
note [format "lane_loop cells: %d  LVT %d  RVT %d  SLVT %d  other %d" [dict size $loop_cells] \
  [dict get $mix LVT] [dict get $mix RVT] [dict get $mix SLVT] [dict get $mix other]]

# Vt share and utilization
set mix [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(FILL_CELLS)} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  dict incr mix [vt_of [$master getName]]
}
set cells [expr {[dict get $mix LVT] + [dict get $mix RVT] + [dict get $mix SLVT] + [dict get $mix other]}]
set slvt_share [expr {100.0 * [dict get $mix SLVT] / $cells}]
note [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%, cap %.0f%%)" $cells \
  [dict get $mix LVT] [dict get $mix RVT] [dict get $mix SLVT] $slvt_share [expr {100 * $::env(SLVT_CAP)}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
note [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::redirectStringEnd]
set count [regexp -all -line {^\s+\S+} $unconstrained]
note "unconstrained endpoints: $count"
close $summary

# Paths
proc captured {args} {
  utl::redirectStringBegin
  {*}$args
  return [utl::redirectStringEnd]
}
puts $out $unconstrained
set fields {slew capacitance fanout input_pin}
foreach corner $corners {
  puts $out "\n==== $corner setup"
  puts $out [captured report_checks -path_delay max -scenes $corner -group_path_count $::env(REPORT_PATHS) \
    -fields $fields -digits 1]
}
puts $out "\n==== ss setup, lane_loop"
puts $out [captured report_checks -path_delay max -scenes ss -path_group lane_loop -group_path_count 3 \
  -fields $fields -digits 1]
puts $out "\n==== ss setup, lane loop from sum to sum"
puts $out [captured report_checks -path_delay max -scenes ss -from $sum_cells -to $sum_cells \
  -group_path_count 1 -fields $fields -digits 1]
puts $out "\n==== ff hold"
puts $out [captured report_checks -path_delay min -scenes ff -group_path_count $::env(REPORT_PATHS) -digits 1]
puts $out "\n==== ss endpoints"
puts $out [captured report_checks -path_delay max -scenes ss -group_path_count 200 -format end]
close $out

# The SLVT cap fails the report once every file is written
if {$slvt_share > 100.0 * $::env(SLVT_CAP)} {
  fail [format "SLVT share %.2f%% is above the cap of %.0f%%" $slvt_share [expr {100 * $::env(SLVT_CAP)}]]
}
