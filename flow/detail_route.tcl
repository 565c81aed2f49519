# Detailed route
source [file dirname [info script]]/common.tcl

load_checkpoint $build/8_global_route.odb
if {![grt::have_routes]} {
  fail "8_global_route.odb holds no global route"
}

# The rows are filled after routing (finish stage). Fill placed here cost
# the router 166,014 more instances in run R1, and each ECO round had to
# take it out again.

# Route
set options {}
if {$::env(DROUTE_END_ITER) ne ""} {
  lappend options -droute_end_iter $::env(DROUTE_END_ITER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$options

# Violations that the router leaves are reported here and judged by the
# sign-off routing check, so that a dirty route still reaches sign-off. A
# net left unrouted stops the flow.
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $reports/9_route_drc.rpt"
}
if {![design_is_routed]} {
  write_checkpoint 9_detail_route_failed
  fail "some nets are not routed"
}
write_checkpoint 9_detail_route
