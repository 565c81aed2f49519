# ECO 1 on the final database of release 1.0.1
# Each step runs in a session of its own, as in the flow's ECO stage. The
# nets to reroute are routed window by window on cut-down copies of the
# block, and their wires are then merged into the edited database.
source [file dirname [info script]]/../flow/common.tcl

set eco_dir [file dirname [info script]]
set flow_dir [file normalize $eco_dir/../flow]
set eco $::env(ECO1_BUILD)
set threads [ord::thread_count]
file mkdir $eco/reports

proc step {name script settings} {
  global eco threads
  set log $eco/reports/eco1_$name.log
  set usage $eco/reports/eco1_$name.usage
  set failed [catch {
    exec env BUILD=$eco REPORTS=$eco/reports {*}$settings /usr/bin/time -f "%e %M" -o $usage \
      openroad -no_init -no_splash -threads $threads -exit $script |& tee $log >@ stdout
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

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Start
if {![step extract $flow_dir/extract.tcl [list EXTRACT_DB=$::env(ECO1_START) EXTRACT_SPEF=$eco/start.spef]]} {
  fail "extraction of the start database failed"
}

# Edit
set settings [list ECO1_SPEF=$eco/start.spef ECO1_PLAN=$eco/reports/eco1_plan.txt ECO1_OUT=$eco/eco1_placed.odb]
if {![step edit $eco_dir/eco1_edit.tcl $settings]} {
  fail "ECO edit failed"
}

# Windows
set settings [list ECO_DB=$eco/eco1_placed.odb ECO1_WINDOWS=$eco/reports/eco1_windows.txt ECO1_WINDOW=0]
if {![step windows $eco_dir/eco1_window.tcl $settings]} {
  fail "ECO windows failed"
}
set windows [llength [read_lines $eco/reports/eco1_windows.txt]]

# Route
# A try that stops on a pin without access point (DRT-1231) names the pin,
# and the next try takes out that net's wires as well.
set all_wires {}
set all_pins {}
for {set window 1} {$window <= $windows} {incr window} {
  set settings [list ECO_DB=$eco/eco1_placed.odb ECO1_WINDOWS=$eco/reports/eco1_windows.txt \
                  ECO1_WINDOW=$window ECO1_WINDOW_OUT=$eco/eco1_window.odb]
  if {![step window_$window $eco_dir/eco1_window.tcl $settings]} {
    fail "copy for window $window failed"
  }
  set unwire $eco/reports/eco1_unwire_$window.txt
  set wires $eco/eco1_wires_$window.txt
  set pins {}
  for {set try 1} {1} {incr try} {
    set file [open $unwire w]
    puts -nonewline $file [join $pins \n]
    close $file
    set settings [list ECO_DB=$eco/eco1_window.odb ECO_WIRES=$wires ECO_UNWIRE=$unwire]
    if {[step route_${window}_$try $flow_dir/eco_route.tcl $settings]} break
    set file [open $eco/reports/eco1_route_${window}_$try.log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $found] || $try >= $::env(ECO_ROUTE_TRIES)} {
      fail "ECO route, window $window, try $try, failed"
    }
    foreach {match pin} $found {
      lappend pins $pin
    }
    puts "ECO route, window $window, try $try: DRT-1231 on [join [lmap {match pin} $found {set pin}] {, }]"
  }
  lappend all_wires {*}[read_lines $wires]
  lappend all_pins {*}$pins
}

# Merge
foreach {path lines} [list $eco/eco1_wires.txt $all_wires $eco/reports/eco1_unwire.txt $all_pins] {
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
}
set settings [list ECO_DB=$eco/eco1_placed.odb ECO_WIRES=$eco/eco1_wires.txt ECO_UNWIRE=$eco/reports/eco1_unwire.txt \
                ECO_OUT=$eco/10_eco.odb]
if {![step merge $flow_dir/eco_merge.tcl $settings]} {
  fail "ECO merge failed"
}
file delete -force $eco/eco1_placed.odb $eco/eco1_window.odb

# Before and after, each on its own extraction
if {![step extract_after $flow_dir/extract.tcl [list EXTRACT_DB=$eco/10_eco.odb EXTRACT_SPEF=$eco/10_eco.spef]]} {
  fail "extraction of the ECO's database failed"
}
foreach {name label database spef} [list before "release 1.0.1" $::env(ECO1_START) $eco/start.spef \
                                       after "ECO 1" $eco/10_eco.odb $eco/10_eco.spef] {
  set settings [list ECO1_REPORT_DB=$database ECO1_REPORT_SPEF=$spef "ECO1_REPORT_LABEL=$label"]
  if {![step report_$name $eco_dir/eco1_report.tcl $settings]} {
    fail "ECO report on $label failed"
  }
}
