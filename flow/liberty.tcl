# Reader of the timing models that write_timing_model writes

# One group of the Liberty file a level: its kind and name, its
# attributes, and what it contains. Only the cell's pins and buses, their
# timing groups and tables, and the bus types are kept.
proc read_model {path} {
  set file [open $path]
  set model [dict create types {} ports {} arcs {} clocks {} capacitance {}]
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
          if {[dict exists $group capacitance]} {
            dict set model capacitance $name [dict get $group capacitance]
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

proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
