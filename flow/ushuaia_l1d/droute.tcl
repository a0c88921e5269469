# ushuaia_l1d detailed route

source $::env(FLOW_SCRIPTS)/common/open.tcl
set ::clock_tree_built 1
open_stage groute.odb
set reports $::env(REPORTS_DIR)
if {![grt::have_routes]} {
  error "droute: groute.odb has no global route"
}

# Route on M2 to M7 with a fixed thread count
# M8 and M9 carry only power. The router's result depends on how its work is split, so the count is pinned.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/droute_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# Repair antennas and route again where diodes went in
check_antennas -report_file $reports/droute_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/droute_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  check_antennas -report_file $reports/droute_antennas.rpt
}

# Stop on unrouted nets or on violations above the stage's limit
# Sign-off judges the routing afresh, so a run that is let through with violations still gets a full check.
set violations [drt::detailed_route_num_drvs]
puts "droute: $violations violations left, limit $::env(ROUTE_MAX_VIOLATIONS)"
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/droute_open.odb
  error "droute: some nets are not routed"
}
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  write_db $::env(RESULTS_DIR)/droute_violations.odb
  error "droute: $violations routing violations, see $reports/droute_drc.rpt"
}

close_stage droute.odb
