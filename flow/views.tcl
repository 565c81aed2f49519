# Hand-off views of the routed block, one step a session (VIEW_STEP)
source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
file mkdir $views $work

switch $::env(VIEW_STEP) {
  ports {
    read_db $::env(VIEW_DB)
    set block [ord::get_db_block]

    # Synthesis splits the ports, so the database names each bit as a port
    # of its own (pose_data\[0\]), and views with such names link to no
    # netlist that connects the RTL's buses. Each becomes a bus bit
    # (pose_data[0]) with its net, because write_verilog leaves an input port
    # unconnected from a net of another name.
    set renamed 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(.+)\\\[(\d+)\\\]$} $name -> base index]} continue
      set bit "$base\[$index\]"
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getName] ne $name} {
        fail "port $name is not on a net of its own name"
      }
      if {![$net rename $bit] || ![$bterm rename $bit]} {
        fail "$name could not be renamed to $bit"
      }
      incr renamed
    }
    puts "ports renamed to bus bits: $renamed"

    # Port list for the checks
    set list [open $work/ports.txt w]
    foreach bterm [$block getBTerms] {
      puts $list [list [$bterm getName] [string tolower [$bterm getIoType]] [$bterm getSigType]]
    }
    close $list
    write_db $work/ports.odb
  }

  abstract {
    read_db $work/ports.odb

    # Fill, decap and tap cells have supply pins only, so the netlist leaves
    # them out.
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$design.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  constraints {
    # The same steps as the finish stage, on the renamed ports
    set mode $::env(VIEW_MODE)
    load_checkpoint $work/ports.odb
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } elseif {$::env(VIEW_PARASITICS) eq "estimate"} {
      estimate_parasitics -placement
    } else {
      fail "the database has no routes"
    }
    set ::clock_tree_built 1
    set sdc $::env(SDC_[string toupper $mode])
    set missing [read_constraints $sdc]
    if {$missing} {
      fail "$missing constraints in $sdc match nothing"
    }
    set name [expr {$mode eq "func" ? $design : "${design}_$mode"}]
    write_sdc -no_timestamp $views/$name.sdc
  }

  corner {
    set corner $::env(VIEW_CORNER)
    load_checkpoint $work/ports.odb [list $corner]
    set spef $views/${design}_$corner.spef

    # Parasitics
    # ASAP7 has one set of extraction rules, so every corner is extracted
    # alike and differs only in its cells.
    switch $::env(VIEW_PARASITICS) {
      extract {
        if {![design_is_routed]} {
          fail "some nets are not routed"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(VIEW_RULES)
        write_spef $spef
        read_spef $spef
      }
      estimate {
        estimate_parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}] -spef_file $spef
      }
      default {
        fail "VIEW_PARASITICS must be extract or estimate"
      }
    }

    # Timing model
    set ::clock_tree_built 1
    set missing [read_constraints $::env(VIEW_MODEL_SDC)]
    if {$missing} {
      fail "$missing constraints in $::env(VIEW_MODEL_SDC) match nothing"
    }
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

    # The timer's own figures at the sample ports, for the log
    report_checks -to [get_ports {sums_valid ring_out_valid}] -path_delay min_max -format end
    report_checks -from [get_ports {ref_tvalid ring_in_valid}] -path_delay min_max -format end

    set note [open $work/corner_$corner.txt w]
    puts $note "parasitics $::env(VIEW_PARASITICS)"
    close $note
  }

  check {
    set out [open $views/checks.txt w]
    set failures 0
    proc note {text} {
      global out
      puts $out $text
      puts $text
    }
    proc verdict {ok text} {
      global failures
      if {!$ok} {
        incr failures
      }
      note "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    }

    # Ports that every view must carry, as the database has them
    set signal_ports {}
    set supply_ports {}
    set file [open $work/ports.txt]
    while {[gets $file line] >= 0} {
      lassign $line name direction use
      if {$use in {POWER GROUND}} {
        dict set supply_ports $name $use
      } else {
        dict set signal_ports $name $direction
      }
    }
    close $file
    note "database: [dict size $signal_ports] signal port bits, supplies [dict keys $supply_ports]"

    # Names missing or surplus, and directions that differ, against the database
    proc compare_ports {found} {
      global signal_ports
      set missing {}
      set surplus {}
      set turned {}
      dict for {name direction} $signal_ports {
        if {![dict exists $found $name]} {
          lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
          lappend turned $name
        }
      }
      foreach name [dict keys $found] {
        if {![dict exists $signal_ports $name]} {
          lappend surplus $name
        }
      }
      set text "[dict size $found] port bits"
      foreach {label names} [list missing $missing surplus $surplus "other direction" $turned] {
        if {[llength $names]} {
          append text ", $label [llength $names] ([lrange $names 0 4])"
        }
      }
      return [list [expr {[llength $missing] + [llength $surplus] + [llength $turned] == 0}] $text]
    }

    # GDS
    set gds $views/$design.gds
    verdict [expr {[file size $gds] > 0 && ![catch {exec cmp -s $gds $::env(VIEW_GDS)}]}] \
      "$design.gds: [file size $gds] bytes, compared with [file tail $::env(VIEW_GDS)]"

    # Netlist
    set netlist_ports {}
    set masters {}
    set file [open $views/$design.v]
    set inside 0
    while {[gets $file line] >= 0} {
      if {[regexp {^module (\S+)} $line -> name]} {
        set inside [expr {$name eq $design}]
      } elseif {!$inside} {
        continue
      } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
          dict set netlist_ports $name $direction
        } else {
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set netlist_ports "$name\[$bit\]" $direction
          }
        }
      } elseif {[regexp {^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master]} {
        dict incr masters $master
      }
    }
    close $file
    lassign [compare_ports $netlist_ports] ok text
    verdict $ok "$design.v: $text"
    set physical 0
    foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
      if {[dict exists $masters $master]} {
        incr physical [dict get $masters $master]
      }
    }
    set macros [expr {[dict exists $masters $::env(MACRO)] ? [dict get $masters $::env(MACRO)] : 0}]
    note "      [tcl::mathop::+ {*}[dict values $masters]] instances, $macros $::env(MACRO), $physical fill, decap or tap cells"

    # Abstract
    set lef_ports {}
    set lef_supplies {}
    set pin_layers {}
    set obstructions {}
    set pin ""
    set section ""
    set file [open $views/$design.lef]
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        SIZE {
          set size "[lindex $words 1] x [lindex $words 3] um"
        }
        PIN {
          set pin [lindex $words 1]
          set section pin
          set use SIGNAL
          set direction ""
          set layers {}
        }
        DIRECTION {
          set direction [string tolower [lindex $words 1]]
        }
        USE {
          set use [lindex $words 1]
        }
        OBS {
          set section obs
        }
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          if {$section eq "pin"} {
            dict incr layers $layer
          } elseif {$section eq "obs"} {
            dict lappend obstructions $layer [lrange $words 1 4]
          }
        }
        END {
          if {$section eq "pin" && [lindex $words 1] eq $pin} {
            if {$use in {POWER GROUND}} {
              dict set lef_supplies $pin [list $use $layers]
            } else {
              dict set lef_ports $pin $direction
              foreach layer [dict keys $layers] {
                dict incr pin_layers $layer
              }
            }
            set section ""
          } elseif {$section eq "obs"} {
            set section ""
          }
        }
      }
    }
    close $file
    lassign [compare_ports $lef_ports] ok text
    verdict $ok "$design.lef: $size, $text, signal pins on [lsort [dict keys $pin_layers]]"
    dict for {name use} $supply_ports {
      set layers [expr {[dict exists $lef_supplies $name] ? [lindex [dict get $lef_supplies $name] 1] : {}}]
      set ok [expr {[dict exists $lef_supplies $name] && [lindex [dict get $lef_supplies $name] 0] eq $use
        && [dict exists $layers M8] && [dict exists $layers M9]}]
      verdict $ok "      supply pin $name ($use): shapes by layer $layers"
    }
    set blocked {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {[dict exists $obstructions $layer]} {
        lappend blocked $layer
      }
    }
    set box [expr {[dict exists $obstructions M1] ? [lindex [dict get $obstructions M1] 0] : "none"}]
    verdict [expr {[llength $blocked] == 7}] \
      "      obstruction on M1 to M7: $blocked, M1 box $box, also on [lsort [dict keys [dict remove $obstructions {*}$blocked]]]"

    # Constraints
    # The functional view must be the finish stage's file but for the
    # escaped port names.
    proc sdc_lines {path} {
      set file [open $path]
      set lines [lsort [split [string map {\\[ [ \\] ]} [read $file]] "\n"]]
      close $file
      return $lines
    }
    set ours [sdc_lines $views/$design.sdc]
    if {[file exists $::env(VIEW_SDC)]} {
      set count {}
      foreach line $ours {
        dict incr count $line
      }
      foreach line [sdc_lines $::env(VIEW_SDC)] {
        dict incr count $line -1
      }
      set differ 0
      dict for {line number} $count {
        incr differ [expr {abs($number)}]
      }
      verdict [expr {$differ == 0}] "$design.sdc: [llength $ours] lines, $differ differ from [file tail $::env(VIEW_SDC)] beyond port names"
    } else {
      verdict 0 "$design.sdc: no [file tail $::env(VIEW_SDC)] to compare with"
    }
    foreach name [list $design ${design}_shift] {
      set text [join [sdc_lines $views/$name.sdc] "\n"]
      note "      $name.sdc: [regexp -all -line {^set_input_delay} $text] input and [regexp -all -line {^set_output_delay} $text] output delays, [regexp -all -line {^set_driving_cell} $text] driving cells, case analysis [regexp -all -line -inline {^set_case_analysis \S+ .*$} $text]"
    }

    # Parasitics
    foreach corner $::env(VIEW_CORNERS) {
      set spef $views/${design}_$corner.spef
      set names {}
      set spef_ports {}
      set section ""
      set design_name ""
      set file [open $spef]
      while {[gets $file line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design_name]} continue
        if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} continue
        if {[regexp {^\*(D_NET|R_NET|POWER_NETS|GROUND_NETS|DEFINE)} $line]} break
        if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
          dict set names $key $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> key direction]} {
          set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
          dict set spef_ports $name [dict get {I input O output B inout} $direction]
        }
      }
      close $file
      set file [open $work/corner_$corner.txt]
      set parasitics [lindex [read $file] 1]
      close $file
      lassign [compare_ports $spef_ports] ok text
      verdict [expr {$ok && $design_name eq $design}] "[file tail $spef]: design $design_name, $text, parasitics $parasitics"
    }

    # Timing models
    # One group of the Liberty file a level: its kind and name, its
    # attributes, and what it contains. Only the cell's pins and buses, their
    # timing groups and tables, and the bus types are kept.
    proc read_model {path} {
      set file [open $path]
      set model [dict create types {} ports {} arcs {} clocks {}]
      set stack {}
      while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
          lappend stack [dict create kind $kind name $name]
        } elseif {[regexp {^\s*\}} $line]} {
          set group [lindex $stack end]
          set stack [lrange $stack 0 end-1]
          set parent [lindex $stack end]
          set name [dict get $group name]
          switch [dict get $group kind] {
            type {
              dict set model types $name [list [dict get $group bit_from] [dict get $group bit_to]]
            }
            bus {
              lassign [dict get $model types [dict get $group bus_type]] from to
              for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
                dict set model ports "$name\[$bit\]" [dict get $group direction]
              }
            }
            pin {
              if {[dict get $parent kind] eq "cell"} {
                dict set model ports $name [dict get $group direction]
              }
              if {[dict exists $group clock] && [dict get $group clock] eq "true"} {
                dict lappend model clocks $name
              }
            }
            timing {
              set arcs [dict get $model arcs]
              dict lappend arcs [dict get $parent name] $group
              dict set model arcs $arcs
            }
            cell_rise - cell_fall - rise_constraint - fall_constraint {
              set timing [lindex $stack end]
              dict set timing tables [dict get $group kind] $group
              lset stack end $timing
            }
          }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} {
          if {[llength $stack]} {
            set group [lindex $stack end]
            dict set group $key $value
            lset stack end $group
          }
        } elseif {[regexp {^\s*(index_1|values)\s*\(\s*"([^"]*)"} $line -> key value]} {
          set group [lindex $stack end]
          dict set group $key [lmap number [split $value ,] {string trim $number}]
          lset stack end $group
        }
        if {[llength $stack] == 1 && [regexp {^\s*nom_(voltage|temperature)\s*:\s*([^;]+);} $line -> key value]} {
          dict set model $key [string trim $value]
        }
      }
      close $file
      return $model
    }

    # The worst of rise and fall of one arc, at a load in fF for a delay table
    proc arc_value {model pin clock type {load 0}} {
      if {![dict exists $model arcs $pin]} {
        return ""
      }
      set worst ""
      foreach arc [dict get $model arcs $pin] {
        set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
        if {$related ne $clock || [dict get $arc timing_type] ne $type} continue
        dict for {kind table} [dict get $arc tables] {
          set values [dict get $table values]
          if {[dict exists $table index_1]} {
            set value [interpolate [dict get $table index_1] $values $load]
          } else {
            set value [lindex $values 0]
          }
          set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
        }
      }
      return $worst
    }

    proc interpolate {index values x} {
      set last [expr {[llength $index] - 2}]
      for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
      set x0 [lindex $index $i]
      set x1 [lindex $index [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }

    # Sample ports of each clock, read at the output load of the port budgets
    set samples {clk {ref_tvalid sums_valid} ring_clk {ring_in_valid ring_out_valid}}
    set sample_load 4.0
    set figures {}
    foreach corner $::env(VIEW_CORNERS) {
      set lib ${design}_$corner.lib
      set model [read_model $views/$lib]

      # The model writer gives the supplies as plain pins.
      set ports [dict get $model ports]
      set supplies {}
      foreach name [dict keys $supply_ports] {
        if {[dict exists $ports $name]} {
          lappend supplies "$name ([dict get $ports $name])"
          dict unset ports $name
        }
      }
      lassign [compare_ports $ports] ok text
      verdict $ok "$lib: $text, supplies as pins [join $supplies {, }], [dict get $model voltage] V, [dict get $model temperature] C"
      set clocks [lsort [dict get $model clocks]]
      verdict [expr {$clocks eq [lsort [dict keys $samples]]}] "      clock pins: $clocks"
      dict for {clock ports} $samples {
        lassign $ports input output
        set count 0
        foreach pin [dict keys [dict get $model arcs]] {
          foreach arc [dict get $model arcs $pin] {
            if {[dict exists $arc related_pin] && [dict get $arc related_pin] eq $clock} {
              incr count
            }
          }
        }
        set setup [arc_value $model $input $clock setup_rising]
        set hold [arc_value $model $input $clock hold_rising]
        set output_delay [arc_value $model $output $clock rising_edge $sample_load]
        set latency_min [arc_value $model $clock "" min_clock_tree_path]
        set latency_max [arc_value $model $clock "" max_clock_tree_path]
        set read [expr {$count > 0 && [llength [list {*}$setup {*}$hold {*}$output_delay {*}$latency_min {*}$latency_max]] == 5}]
        if {$read} {
          dict set figures $corner $output $output_delay
          dict set figures $corner $clock $latency_max
          set text [format "%d arcs on %s, %s setup %.1f hold %.1f, %s from clock %.1f ps at %.0f fF, clock tree %.1f to %.1f ps" \
            $count $clock $input $setup $hold $output $output_delay $sample_load $latency_min $latency_max]
        } else {
          set text "$count arcs on $clock, sample arcs of $input or $output or the clock tree not found"
        }
        verdict $read "      $text"
      }
    }

    # A fast model must be faster. With the slow corner loaded beside it,
    # the fast model got the slow clock-to-output delays, less only a few ps
    # in the output driver, while its clock tree arcs were right. So the
    # clock-to-output delay must gain at least half of the speed-up of the
    # model's own clock tree.
    if {"ss" in $::env(VIEW_CORNERS) && "ff" in $::env(VIEW_CORNERS)} {
      dict for {clock ports} $samples {
        set output [lindex $ports 1]
        if {[dict exists $figures ss $output] && [dict exists $figures ff $output]} {
          set ratio [expr {[dict get $figures ff $output] / [dict get $figures ss $output]}]
          set tree_ratio [expr {[dict get $figures ff $clock] / [dict get $figures ss $clock]}]
          verdict [expr {$ratio < (1.0 + $tree_ratio) / 2}] [format "%s from %s: ff %.1f ps against ss %.1f ps (%.2f), clock tree %.2f" \
            $output $clock [dict get $figures ff $output] [dict get $figures ss $output] $ratio $tree_ratio]
        } else {
          verdict 0 "$output from $clock: no figure at ss or ff"
        }
      }
    } else {
      verdict 0 "the models at ss and ff are not both written"
    }

    close $out
    if {$failures} {
      fail "$failures checks of the views failed"
    }
  }

  default {
    fail "unknown step $::env(VIEW_STEP)"
  }
}
