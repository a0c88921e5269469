# l1d_bank global route

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/procs.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/pin_edges.tcl
set ::clock_tree_built 1
open_stage cts.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers and capacity
# M1 carries only the rails. The adjustments keep room on each layer for the detailed router, more on M2,
# whose tracks the pin access and the rail vias crowd.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Resistance-aware layer assignment keeps the most critical tenth of the nets off M2 and M3, which have about
# twice the resistance of M4 and M5 and carried most of the long read-path wires.
file delete $reports/groute_congestion.rpt $reports/groute_congestion_design.rpt $reports/groute_congestion_timing.rpt
pin_access
set edge_obstructions [block_pin_edges]
global_route -resistance_aware -critical_nets_percentage 10 -allow_congestion \
  -congestion_iterations $::env(ROUTE_ITERATIONS) \
  -congestion_report_file $reports/groute_congestion.rpt -verbose

# Save a picture of the stage
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/groute.png

# Stop on overflow
# Detailed routing on a congested global route runs for hours and does not converge, so the stage fails here
# and keeps its database for the congestion viewer.
set overflow [congestion_overflow $reports/groute_congestion.rpt]
puts "groute: $overflow overflow in the congestion report, limit $::env(ROUTE_OVERFLOW_LIMIT)"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_db $::env(RESULTS_DIR)/groute_congested.odb
  error "groute: global routing leaves $overflow overflow in $reports/groute_congestion.rpt"
}

# Repair slew, capacitance and fanout on the routed wires
# The repair skips nets under case analysis, so scan_en and test_mode are freed for it. The incremental route
# after it gets the stage's rounds and may keep congestion, which the check after timing repair judges; without
# that it went on ripping up the whole route for the overflow that the first route had left. The repair puts
# buffers along the routed wires, some of them over a macro and further from a row than the placer's default reach
# of 27 um (run U: one buffer left unplaced), so legalization may move a cell 60 um.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
read_sdc $::env(FLOW_SDC)
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -resistance_aware -critical_nets_percentage 10 -allow_congestion \
  -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $reports/groute_congestion_design.rpt

# Repair setup and hold on the routed wires
# Setup repair works on the worst path only and for a bounded number of iterations. On the read path it reached
# its best within about 200, and its later phases over all endpoints took the worst slack from -80 to -650 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 0 -skip_last_gasp \
  -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -resistance_aware -critical_nets_percentage 10 -allow_congestion \
  -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $reports/groute_congestion_timing.rpt
set overflow [congestion_overflow $reports/groute_congestion_timing.rpt]
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_db $::env(RESULTS_DIR)/groute_congested.odb
  error "groute: repair left an overflow of $overflow"
}

# Repair antennas
check_antennas -report_file $reports/groute_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3
  check_antennas -report_file $reports/groute_antennas.rpt
}
check_placement -verbose

# Report the tree and timing
estimate_parasitics -global_routing
report_tree "groute"
report_stage_timing groute
unblock_pin_edges $edge_obstructions

close_stage groute.odb
