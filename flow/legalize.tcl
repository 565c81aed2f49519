# Final legalization and mirroring of a placement stage, in a session of its own
#
# optimize_mirroring gave one of 49,000 mirrored cells a different
# orientation in two runs of the tree stage from the same placement (builds
# D1 and D2), when it ran in the session that had done the threaded repair.
# In sessions that had only read the checkpoint it repeated in four runs of
# four.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

set corners $::env(LEGALIZE_CORNERS)
load_checkpoint $::env(LEGALIZE_DB) $corners

settle_loose_cells
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} error]} {
  fail "placement is not legal: $error"
}

# Timing of the legalized placement
estimate_parasitics -placement
set clock_tree [expr {[llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]] < 10}]
set ::clock_tree_built $clock_tree
set missing [read_constraints $::env(SDC_FUNC)]
if {$missing} {
  fail "$missing constraints in $::env(SDC_FUNC) match nothing"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "%s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

write_db $::env(LEGALIZE_OUT)
