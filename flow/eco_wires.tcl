# Wires of named nets, moved between databases as DEF routing statements

# The NETS records of a DEF file whose names are keys of the dict nets
proc def_net_records {def nets} {
  set file [open $def]
  set records [dict create]
  set inside 0
  set record ""
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^END NETS} $line]} break
    append record " [string trim $line]"
    if {[string index [string trimright $line] end] eq ";"} {
      regexp {^\s*-\s+(\S+)} $record -> name
      if {[dict exists $nets $name]} {
        dict set records $name $record
      }
      set record ""
    }
  }
  close $file
  return $records
}

# Encodes the routing of one DEF NETS record as the net's wire
proc encode_def_wire {net record} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set ndr ""
  if {[regexp {\+ NONDEFAULTRULE (\S+)} $record -> rule_name]} {
    set ndr [$block findNonDefaultRule $rule_name]
    if {$ndr eq "NULL"} {
      fail "[$net getName]: no rule $rule_name"
    }
  }
  if {![regexp {\+ ROUTED (.*?)(\s\+ [A-Z]+|\s;)} $record -> routing]} {
    fail "[$net getName]: no ROUTED statement"
  }
  set tokens [regsub -all {[()]} $routing { & }]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set x ""
  set y ""
  set first 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$first || $token eq "NEW"} {
      if {!$first} {
        incr index
      }
      set first 0
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} {
        fail "[$net getName]: unknown layer [lindex $tokens $index]"
      }
      incr index
      # TAPER: this path keeps the layer's default width and spacing
      set rule ""
      if {[lindex $tokens $index] eq "TAPER"} {
        incr index
      } elseif {$ndr ne ""} {
        set rule [$ndr getLayerRule $layer]
      }
      if {$rule ne "" && $rule ne "NULL"} {
        $encoder newPath $layer ROUTED $rule
      } else {
        $encoder newPath $layer ROUTED
      }
      continue
    }
    if {$token eq "("} {
      set end [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
      lassign $values new_x new_y extension
      if {$new_x ne "*"} {
        set x $new_x
      }
      if {$new_y ne "*"} {
        set y $new_y
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set index [expr {$end + 1}]
      continue
    }
    if {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 7
      continue
    }
    if {$token in {MASK TAPERRULE STYLE VIRTUAL}} {
      fail "[$net getName]: DEF routing keyword $token is not handled"
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        fail "[$net getName]: unknown via $token"
      }
      $encoder addVia $via
    }
    incr index
  }
  $encoder end
}

# Pins on which an earlier route stopped with DRT-1231, one a line: their
# nets lose their wires and are routed afresh
proc unwire_pins {block file_name} {
  if {$file_name eq ""} return
  set file [open $file_name]
  set pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $pins {
    if {$pin eq ""} continue
    regexp {^(.*)/([^/]+)$} [string map {\\ {}} $pin] -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "$pin is not in the block"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wires of [$net getName] taken out for $pin"
    }
  }
}

# Nets that the route check found in a violation, one a line: they lose
# their wires and are routed afresh
proc unwire_nets {block file_name} {
  if {$file_name eq ""} return
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$name is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wires of $name taken out for the route check"
    }
  }
}

# Wires written by flow/eco_route.tcl, one DEF NETS record a line
proc read_eco_wires {block file_name} {
  set file [open $file_name]
  set count 0
  while {[gets $file record] >= 0} {
    if {![regexp {^\s*-\s+(\S+)} $record -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$name is not in the block"
    }
    if {[$net getWire] ne "NULL"} {
      fail "$name has wires already"
    }
    encode_def_wire $net $record
    incr count
  }
  close $file
  return $count
}
