# Timing ECO on the routed database
# Each step runs in a session of its own, so that the router never shares
# its memory with the timer and the parasitics, and every step starts from
# a checkpoint on disk.
source [file dirname [info script]]/common.tcl

set flow_dir [file dirname [info script]]
set threads [ord::thread_count]

# A step's output goes to the stage's log and to a file of its own, and its
# run time and peak memory are printed after it.
proc step {name script settings} {
  global flow_dir threads reports
  set log $reports/10_eco_$name.log
  set usage $reports/10_eco_$name.usage
  set failed [catch {
    exec env {*}$settings /usr/bin/time -f "%e %M" -o $usage \
      openroad -no_init -no_splash -threads $threads -exit $flow_dir/$script |& tee $log >@ stdout
  } error]
  set file [open $usage]
  set figures [lindex [split [string trim [read $file]] \n] end]
  close $file
  lassign $figures seconds kilobytes
  if {[string is double -strict $seconds] && [string is integer -strict $kilobytes]} {
    puts [format "ECO step %s: %.0f s, peak memory %.1f GB" $name $seconds [expr {$kilobytes / 1048576.0}]]
  }
  return [expr {!$failed}]
}

proc extract {name} {
  global build
  if {![step extract_$name extract.tcl [list EXTRACT_DB=$build/$name.odb EXTRACT_SPEF=$build/$name.spef]]} {
    fail "extraction of $name failed"
  }
}

proc read_status {} {
  global reports
  set file [open $reports/10_eco_status.txt]
  set status [string trim [read $file]]
  close $file
  return $status
}

file copy -force $build/9_detail_route.odb $build/10_eco.odb
file delete -force $reports/10_eco_status.txt
extract 9_detail_route
file copy -force $build/9_detail_route.spef $build/10_eco.spef

set label routed
for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
  set report_only [expr {$round > $::env(ECO_ROUNDS)}]
  set settings [list ECO_DB=$build/10_eco.odb ECO_SPEF=$build/10_eco.spef ECO_OUT=$build/10_eco_placed.odb \
                  ECO_STATUS=$reports/10_eco_status.txt ECO_LABEL=$label ECO_REPORT_ONLY=$report_only]
  if {![step repair_$round eco_repair.tcl $settings]} {
    fail "ECO repair, round $round, failed"
  }
  set status [read_status]
  if {$status eq "clean"} break
  if {$status eq "swapped"} {
    file rename -force $build/10_eco_placed.odb $build/10_eco.odb
    set label "after ECO round $round"
    continue
  }
  if {$status ne "rerouted"} {
    fail "ECO repair, round $round, ended with status '$status'"
  }

  # Route
  # The nets without wires are routed on a cut-down copy of the block and
  # their wires then written into the repaired database. A try that stops
  # on a pin without access point (DRT-1231) names the pin, and the next try
  # takes out that net's wires as well.
  set unwire $reports/10_eco_unwire.txt
  set wires $build/10_eco_wires.txt
  set pins {}
  for {set try 1} {1} {incr try} {
    set file [open $unwire w]
    puts -nonewline $file [join $pins \n]
    close $file
    set settings [list ECO_DB=$build/10_eco_placed.odb ECO_WIRES=$wires ECO_UNWIRE=$unwire]
    if {[step route_${round}_$try eco_route.tcl $settings]} break
    set file [open $reports/10_eco_route_${round}_$try.log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $found] || $try >= $::env(ECO_ROUTE_TRIES)} {
      fail "ECO route, round $round, try $try, failed"
    }
    foreach {match pin} $found {
      lappend pins $pin
    }
    puts "ECO route, round $round, try $try: DRT-1231 on [join [lmap {match pin} $found {set pin}] {, }]"
  }
  set settings [list ECO_DB=$build/10_eco_placed.odb ECO_WIRES=$wires ECO_UNWIRE=$unwire ECO_OUT=$build/10_eco.odb]
  if {![step merge_$round eco_merge.tcl $settings]} {
    fail "ECO merge, round $round, failed"
  }

  # Route check
  # The merged layout is checked around the rerouted nets, and the nets of
  # each violation are routed again with every other net held, up to
  # ECO_ROUTE_TRIES times.
  set again $reports/10_eco_check_nets.txt
  for {set fix 1} {1} {incr fix} {
    set settings [list ECO_DB=$build/10_eco.odb ECO_WIRES=$wires ECO_CHECK_NETS=$again \
                    ECO_CHECK_REPORT=$reports/10_eco_check_${round}_$fix.rpt]
    if {![step check_${round}_$fix eco_check.tcl $settings]} {
      fail "ECO route check, round $round, try $fix, failed"
    }
    set file [open $again]
    set names [string trim [read $file]]
    close $file
    if {$names eq ""} break
    if {$fix > $::env(ECO_ROUTE_TRIES)} {
      fail "ECO route check, round $round: violations left after $::env(ECO_ROUTE_TRIES) reroutes"
    }
    set settings [list ECO_DB=$build/10_eco.odb ECO_WIRES=$wires ECO_UNWIRE= ECO_UNWIRE_NETS=$again]
    if {![step reroute_${round}_$fix eco_route.tcl $settings]} {
      fail "ECO reroute, round $round, try $fix, failed"
    }
    lappend settings ECO_OUT=$build/10_eco.odb
    if {![step remerge_${round}_$fix eco_merge.tcl $settings]} {
      fail "ECO merge after the route check, round $round, try $fix, failed"
    }
  }
  extract 10_eco
  set label "after ECO round $round"
}
file delete -force $build/10_eco_placed.odb $build/10_eco_wires.txt
