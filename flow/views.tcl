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

  default {
    fail "unknown step $::env(VIEW_STEP)"
  }
}
