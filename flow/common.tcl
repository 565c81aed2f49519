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

# The stage's last legalization and mirroring, in a session of its own
# (flow/legalize.tcl), which writes the stage's checkpoint
set flow_dir [file dirname [info script]]
proc legalize_apart {name corners} {
  global flow_dir
  write_checkpoint ${name}_repaired
  set ::env(LEGALIZE_DB) $::env(BUILD)/${name}_repaired.odb
  set ::env(LEGALIZE_OUT) $::env(BUILD)/$name.odb
  set ::env(LEGALIZE_CORNERS) $corners
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $flow_dir/legalize.tcl \
    >@ stdout 2>@ stderr
  file delete $::env(BUILD)/${name}_repaired.odb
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

# The placers keep every cell out of a region that it is not a member of.
# So each cell outside all groups (port and repair buffers, top-level glue)
# is first moved to the nearest point of the core that no macro or halo
# covers, and then joins the region that this point lies in, if any.
proc settle_loose_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }

  set moved 0
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
    } else {
      # an unplaced port buffer starts at its port
      set x [$core xMin]
      set y [$core yMin]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
          lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
          break
        }
      }
    }
    set x0 $x
    set y0 $y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x + $width > $kx0 && $x < $kx1 && $y + $height > $ky0 && $y < $ky1} {
        set best ""
        foreach candidate [list [list [expr {$kx0 - $width}] $y] [list $kx1 $y] [list $x $ky1]] {
          lassign $candidate cx cy
          if {$cx < [$core xMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} continue
          set clear 1
          foreach other $keepouts {
            lassign $other ox0 oy0 ox1 oy1
            if {$cx + $width > $ox0 && $cx < $ox1 && $cy + $height > $oy0 && $cy < $oy1} {
              set clear 0
            }
          }
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$clear && ($best eq "" || $distance < [lindex $best 2])} {
            set best [list $cx $cy $distance]
          }
        }
        if {$best ne ""} {
          lassign $best x y
        }
        break
      }
    }
    if {$x != $x0 || $y != $y0 || ![$inst isPlaced]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    # within a micron of a region counts as inside, for the sliver that
    # snapping leaves between a region and a halo
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1 group
      if {$x >= $bx0 - $dbu && $x < $bx1 + $dbu && $y >= $by0 - $dbu && $y < $by1 + $dbu} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "loose cells: $moved moved into the free core, $adopted joined a region"

  # Global placement leaves a few members just outside small regions, and
  # the legalizer gives up a whole group when one member is out of reach.
  set clamped 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [[lindex [$region getGroups] 0] getInsts] {
      if {[$inst isFixed]} continue
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr clamped
      }
    }
  }
  puts "region members moved inside their region: $clamped"
}
