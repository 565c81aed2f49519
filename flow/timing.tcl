# Slack summaries and sign-off parasitics shared by the late stages and reports

proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc worst_slacks {} {
  set setup 1.0
  set hold 1.0
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min])}]
  }
  return [list $setup $hold]
}

# The parasitics that the sign-off run extracted, one SPEF a corner
# (sign-off names them in capitals, SS.spef)
proc read_signoff_spef {dir corners} {
  foreach corner $corners {
    set spef [lsearch -all -inline -nocase -glob [glob -nocomplain $dir/*.spef] *$corner.spef]
    if {[llength $spef] != 1} {
      fail "expected one $corner SPEF in $dir, found [llength $spef]"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
}
