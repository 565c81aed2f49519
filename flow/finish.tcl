# Final checks of the routed block and its hand-off views
source [file dirname [info script]]/common.tcl

load_checkpoint $build/10_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill
# Every gap in the rows is filled once routing and the ECO are done. Only
# fill cells without metal obstructions are used, because a decap's M1
# shapes placed after routing can break spacing to the wires and vias.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "fill cell $name not found"
  }
  set metal 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      set metal 1
    }
  }
  if {$metal} {
    puts "fill cell $name left out: it has metal obstructions"
  } else {
    lappend fill_masters $name
  }
}
if {![llength $fill_masters]} {
  fail "no fill cell without metal obstructions in FILL_CELLS"
}
filler_placement $fill_masters

# Supply
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  fail "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} {
    fail "supply $net: $error"
  }
}

# Placement and fill
# With every row filled, the cells cover the rows exactly.
if {[catch {check_placement -verbose} error]} {
  fail "placement is not legal: $error"
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set gap [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts [format "rows %.1f um2, cells and fill %.1f um2, unfilled %.2f um2" \
  [expr {$row_area / ($dbu * $dbu)}] [expr {$cell_area / ($dbu * $dbu)}] $gap]
if {$gap > 0.01} {
  fail [format "%.2f um2 of the rows are not filled" $gap]
}

# Routing
if {![design_is_routed]} {
  fail "some nets are not routed"
}

# Views
# The constraints are written out flat, as read on this layout, for the
# chip top. Port delays then name their reference registers directly.
write_checkpoint final
write_def $build/final.def
write_verilog $build/final.v
estimate_parasitics -global_routing
set ::clock_tree_built 1
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
write_sdc -no_timestamp $build/final.sdc
