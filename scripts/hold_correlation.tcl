# Hold paths of the worst endpoints on one set of parasitics, as JSON, for
# comparing the global route's estimate with the routed extraction
# (make hold-correlation)
#
#   HC_DB     checkpoint
#   HC_SPEF   SPEF read at both corners; empty for the global route's estimate
#   HC_PINS   endpoints to report, one a line; empty for the HC_COUNT worst
#   HC_OUT    prefix of the files written, _ss.json and _ff.json
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/timing.tcl

load_checkpoint $::env(HC_DB) {ss ff}
if {$::env(HC_SPEF) eq ""} {
  if {![grt::have_routes]} {
    fail "$::env(HC_DB) holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(HC_SPEF)
  }
}
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]
report_corners "hold correlation"

set options [list -group_path_count $::env(HC_COUNT)]
if {$::env(HC_PINS) ne ""} {
  set file [open $::env(HC_PINS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set pins {}
  foreach name $names {
    set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
    set found [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    if {[llength $found] != 1} {
      fail "endpoint $name matches [llength $found] pins"
    }
    lappend pins $found
  }
  set options [list -to $pins -group_path_count [llength $pins]]
}

foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -endpoint_path_count 1 {*}$options \
    -format json > $::env(HC_OUT)_$corner.json
}
