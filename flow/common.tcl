# Kit views, corners and parasitic estimates shared by the OpenROAD stages

set build   $::env(BUILD)
set reports $::env(REPORTS)

proc read_kit {{corners {ss}} {lefs 1}} {
  # timing groups on output pins in the kit's Liberty
  suppress_message STA 1212
  if {$lefs} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
      read_lef $lef
    }
    read_lef $::env(MACRO_LEF)
  }

  define_corners {*}$corners
  foreach corner $corners {
    set key [string toupper $corner]_LIBS
    foreach lib $::env($key) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
  }
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform's clock wire (51 ohm/um) is far above the M5 that the tree
  # is routed on, so clock nets are estimated on M5 instead.
  set_wire_rc -clock -layer M5

  # M8 and M9 carry only the supply, and the platform gives them no
  # resistance. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc set_cells_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# An SDC that names a missing object only warns, so the stages count those
# warnings and stop.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} error]
  set log [utl::redirectStringEnd]
  puts $log
  if {$failed} {
    fail "$sdc: $error"
  }
  return [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
}

proc load_checkpoint {odb {corners {ss}}} {
  read_kit $corners 0
  read_db $odb
  set_parasitics
  set_cells_dont_use
}

proc write_checkpoint {name} {
  write_db $::env(BUILD)/$name.odb
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Instance paths of one module type, from synthesis
proc module_paths {types} {
  set paths {}
  set file [open $::env(BUILD)/1_synth.hier]
  while {[gets $file line] >= 0} {
    lassign $line path type
    if {$type in $types} {
      lappend paths $path
    }
  }
  close $file
  return $paths
}

# Instance name as in the RTL hierarchy, without the escapes of the netlist
proc rtl_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Port of a bus bit, whose name the netlist escapes
proc find_port {name} {
  return [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
}

# The legalizer keeps every cell out of a region that it is not a member of.
# Cells that the flow adds (port and repair buffers) and loose top-level
# cells join the group of the region that they were placed in. Repair also
# drops buffers over the macros, far from any free row, and those join the
# nearest region within 30 um.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set over_macro 0
    foreach macro $macros {
      if {$x >= [$macro xMin] && $x < [$macro xMax] && $y >= [$macro yMin] && $y < [$macro yMax]} {
        set over_macro 1
      }
    }
    set best ""
    set best_distance $reach
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {max($dx, $dy)}]
      if {$distance == 0 || ($over_macro && $distance < $best_distance)} {
        set best $group
        set best_distance $distance
      }
      if {$distance == 0} break
    }
    if {$best ne ""} {
      $best addInst $inst
      incr adopted
    }
  }
  puts "cells that joined a region: $adopted"
}
