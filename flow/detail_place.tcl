# Electrical repair, setup repair and detailed placement at the slow corner
source [file dirname [info script]]/common.tcl

load_checkpoint $build/5_global_place.odb
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
estimate_parasitics -placement

# Slew, capacitance and fanout first, without SLVT
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_design

settle_loose_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Setup repair may then take SLVT, which the specification caps at
# SLVT_CAP of the cells.
unset_dont_use $slvt
set_cells_dont_use
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

legalize_apart 6_detail_place ss
