# Slack, the nearest ports and the slowest clock tree input of a routed
# database on its own extraction, in the functional mode
source [file dirname [info script]]/../flow/common.tcl

set corners {ss tt ff}
load_checkpoint $::env(ECO1_REPORT_DB) $corners
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO1_REPORT_SPEF)
}
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]

set label $::env(ECO1_REPORT_LABEL)
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "%s: %s setup WNS %.1f ps  hold WNS %.1f ps" $label $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# Nearest ports
foreach {side ports} [list output [all_outputs] input [all_inputs -no_clocks]] {
  foreach {corner delay} {ss max ff min} {
    set direction [expr {$side eq "input" ? "-from" : "-to"}]
    set end [lindex [find_timing_paths -path_delay $delay -corner $corner $direction $ports -sort_by_slack] 0]
    set pins [[$end path] pins]
    set pin [get_full_name [lindex $pins [expr {$side eq "input" ? "end" : 0}]]]
    puts [format "%s: nearest %s at %s (%s) %.1f ps, %s" $label $side $corner $delay [expr {[$end slack] * 1e12}] $pin]
  }
}

# Slowest clock tree input at TT
set worst {0 none}
set scene [sta::find_scene tt]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach vertex [[sta::find_pin $name] vertices] {
      set slew [expr {[sta::time_ui_sta [$vertex slew_scenes_string rise [list $scene] max false 6]] * 1e12}]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
      }
    }
  }
}
puts [format "%s: slowest clock tree input at tt %.1f ps, %s" $label {*}$worst]
