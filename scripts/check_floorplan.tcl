# Holds a placed database and the flow settings to the floorplan and scan targets
#   CHECK_DB=build/rgbd_odometry/6_detail_place.odb openroad -exit scripts/check_floorplan.tcl
# The flow settings come from the environment that make exports.

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc rtl_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Targets of the specification and the plan
set target_util 0.52
set target_die {461.16 115.29}
set max_die_area 53168
set top_signal_layer M7
set supply_layers {M8 M9}
set chain_count 9
set channel_range {8.0 12.0}

# Flow settings
check [expr {[list $::env(DIE_WIDTH) $::env(DIE_HEIGHT)] eq $target_die}] "settings DIE_WIDTH and DIE_HEIGHT are $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] "setting MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
check [expr {$::env(SCAN_CHAINS) == $chain_count}] "setting SCAN_CHAINS is $::env(SCAN_CHAINS)"
check [expr {$::env(LANES) >= 7 && $::env(LANES) <= 14}] "setting LANES is $::env(LANES)"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
lassign $target_die target_w target_h
check [expr {abs($die_w - $target_w) < 1e-3 && abs($die_h - $target_h) < 1e-3 && $die_w * $die_h <= $max_die_area}] \
  [format "die %.2f x %.2f um (%.0f um2, at most %d), long edges north and south" $die_w $die_h [expr {$die_w * $die_h}] $max_die_area]

# Utilization at floorplan, from the synthesized area (cells and macros)
set stat [open $::env(REPORTS)/synth_stat.txt]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.eE+]+)} [read $stat] -> synth_area
close $stat
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {$synth_area / $core_area}]
check [expr {abs($util - $target_util) <= 0.01}] [format "utilization at floorplan %.1f%%" [expr {100 * $util}]]

# Macros
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO)} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 8}] "[llength $macros] macros"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set west_edge [$core xMax]
set east_edge [$core xMin]
set banks [dict create]
set faults {}
foreach inst $macros {
  set name [rtl_name $inst]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name not upright ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "$name off the placement grid"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend faults "$name off the south core edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name not fixed"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "$name overlaps [rtl_name $other]"
    }
  }
  if {![regexp $::env(MACRO_BANK) $name -> bank] || ![regexp $::env(MACRO_HALF) $name -> half]} {
    lappend faults "$name has no bank and half"
    continue
  }
  dict set banks $bank $half $inst
  set west [expr {[$box xMax] < $middle}]
  if {$west != ($bank < 2)} {
    lappend faults "$name (bank $bank) at the wrong end"
  }
  if {$west} {
    set west_edge [expr {min($west_edge, [$box xMin])}]
  } else {
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
}
check [expr {[llength $faults] == 0}] "macros upright, fixed, on the grid, on the south core edge, banks 0 and 1 west [join $faults {, }]"
check [expr {$west_edge - [$core xMin] < $site_width}] "west group flush with the core edge"
check [expr {[$core xMax] - $east_edge < $site_width}] "east group flush with the core edge"

# Each bank's pair faces across its pin channel: half 0 mirrored on the west
set pairs {}
set faults {}
dict for {bank halves} $banks {
  if {![dict exists $halves 0] || ![dict exists $halves 1]} continue
  set first [dict get $halves 0]
  set second [dict get $halves 1]
  set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
  lappend pairs [format "%d: %s %s %.2f um" $bank [$first getOrient] [$second getOrient] $channel]
  if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0" ||
      $channel < [lindex $channel_range 0] || $channel > [lindex $channel_range 1]} {
    lappend faults $bank
  }
}
check [expr {[llength $faults] == 0 && [llength $pairs] == 4}] "bank pairs face each other across their channel ([join $pairs {, }])"

# Keep-outs: no row and no cell within a macro's halo
set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      lappend intrusions "row [$row getName]"
    }
  }
}
# Cells are judged only once legalized. Global placement still lets cells
# spread over the halo, and the legalizer moves them out, because the halo
# holds no row (checked above).
set legalized [expr {![info exists ::env(LEGALIZED)] || $::env(LEGALIZED)}]
foreach inst [$block getInsts] {
  if {!$legalized} break
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set c [$inst getBBox]
  set x [expr {([$c xMin] + [$c xMax]) / 2}]
  set y [expr {([$c yMin] + [$c yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      lappend intrusions [rtl_name $inst]
    }
  }
}
check [expr {[llength $intrusions] == 0}] "keep-outs of $::env(MACRO_HALO) um around the macros [lrange $intrusions 0 9]"

# Pin sides
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best south
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return [list $best $x]
}
set pin_sides {
  south {clk rst_n ref_* tgt_*}
  north {pose_* sums_*}
  west  {ring_clk ring_rst_n ring_in_* scan_en scan_mode scan_in*}
  east  {ring_out_* scan_out*}
}
set third [expr {[$die dx] / 3}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [rtl_name $bterm]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [edge_of $bterm] side x
  set centred [expr {$side ni {south north} || ($x > [$die xMin] + $third && $x < [$die xMax] - $third)}]
  if {$side ne $wanted || !$centred} {
    lappend misplaced "$name ($side)"
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides, streams and solver ports in the middle third [lrange $misplaced 0 9]"

# Routing layers
set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
check [expr {$max_level > 0 && $max_level <= $top}] "routing layers end at level $max_level ($top_signal_layer is $top)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {$supply && [$layer getName] ni $supply_layers} {
        lappend high "[rtl_name $bterm] on [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top} {
        lappend high "[rtl_name $bterm] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend high "[rtl_name $net] has special wires"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend high "[rtl_name $net] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
check [expr {[llength $high] == 0}] "signals on M1 to $top_signal_layer, supply pins on [join $supply_layers /] [lrange $high 0 9]"

# Scan chains
set synchronizers {}
set file [open $::env(BUILD)/1_synth.hier]
while {[gets $file line] >= 0} {
  if {[lindex $line 1] in $::env(SYNC_MODULES)} {
    lappend synchronizers [lindex $line 0]
  }
}
close $file
proc in_synchronizer {name} {
  global synchronizers
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# The clock port that a pin reaches through buffers and clock gates
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [rtl_name $bterm]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next scan flop or the scan output behind a net, through the buffers
# that repair put on the chain
proc next_hop {net out} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      if {[lsearch -exact [$net getBTerms] $out] >= 0} {
        return [list out $out]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return {none {}}
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC* $master]} {
    lappend flops $inst
  }
}

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    set stitched 1
  }
}

if {!$stitched} {
  puts "note  scan chains are not stitched in this database"
  set plain {}
  foreach inst $flops {
    set scan [string match SDF* [[$inst getMaster] getName]]
    if {$scan == [in_synchronizer [rtl_name $inst]]} {
      lappend plain [rtl_name $inst]
    }
  }
  check [expr {[llength $plain] == 0}] "scan flops everywhere but in the synchronizers [lrange $plain 0 4]"
} else {
  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain < $chain_count - 1 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set mixed {}
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      lassign [next_hop $net $out] kind hop
      if {$kind eq "out"} {
        set ended 1
        break
      }
      if {$kind ne "flop"} break
      dict incr on_chain [$hop getName]
      incr length
      set root [clock_root [$hop findITerm CLK]]
      if {$root ne $wanted} {
        lappend mixed "[rtl_name $hop] on $root"
      }
      set net [[$hop findITerm QN] getNet]
    }
    lappend lengths $length
    check [expr {$ended && $length > 0}] "chain $chain runs from scan_in to scan_out ($length flops)"
    check [expr {[llength $mixed] == 0}] "chain $chain only on $wanted [lrange $mixed 0 4]"
  }

  set missing {}
  set wrong {}
  foreach inst $flops {
    set name [$inst getName]
    set count [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : 0}]
    if {[in_synchronizer [rtl_name $inst]]} {
      if {$count} {
        lappend wrong [rtl_name $inst]
      }
    } elseif {$count != 1} {
      lappend missing [rtl_name $inst]
    }
  }
  check [expr {[llength $wrong] == 0}] "no synchronizer flop on a chain [lrange $wrong 0 4]"
  check [expr {[llength $missing] == 0}] "every other flop on exactly one chain ([llength $missing] not) [lrange $missing 0 4]"
  set clk_lengths [lrange $lengths 0 end-1]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check [expr {$spread <= 0.02 * [tcl::mathfunc::max {*}$clk_lengths] + 1}] "clk chains balanced ($clk_lengths)"
}

if {$failures} {
  puts "check_floorplan: $failures FAILED on $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: all passed on $::env(CHECK_DB)"
