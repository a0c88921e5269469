# ushuaia_l1d global route

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/clock.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/report.tcl
set ::clock_tree_built 1
open_stage cts.odb
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers and capacity
# Over the partitions only M6 and M7 are free. In the spine and the strips the adjustments keep room on the low
# layers for pin access, so that long nets climb to M5 and above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# FastRoute's overflow passes take five to twenty minutes each on this top, so CUGR can stand in for it. CUGR
# has no incremental mode, and the repairs after it are left to the clock stage's.
file delete $reports/groute_congestion.rpt $reports/groute_congestion_design.rpt $reports/groute_congestion_timing.rpt
pin_access
set cugr [expr {$::env(ROUTE_ENGINE) eq "cugr"}]
utl::teeStringBegin
if {$cugr} {
  global_route -use_cugr -allow_congestion -congestion_report_file $reports/groute_congestion.rpt -verbose
} else {
  global_route -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $reports/groute_congestion.rpt -verbose
}
set route_lines [utl::teeStringEnd]

# Stop on overflow above the stage's limit
# Detailed routing on a congested global route runs for hours and leaves shorts, so the stage fails here and keeps
# its database for the congestion viewer.
set overflow [route_overflow $route_lines]
puts "groute: total overflow $overflow, limit $::env(ROUTE_MAX_OVERFLOW)"
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  write_db $::env(RESULTS_DIR)/groute_congested.odb
  error "groute: global routing overflows by $overflow, see $reports/groute_congestion.rpt"
}

# Hold test_mode low for the repairs
# It is low in functional use, and high it would stop every gated clock in the timer. scan_en stays free, so
# the scan paths get their hold repair too.
set_case_analysis 0 [get_ports test_mode]

# Repair slew, capacitance and fanout on the routed wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {!$cugr} {
  repair_design -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

  # Repair setup and hold on the routed wires
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt
  set overflow [route_overflow [utl::teeStringEnd]]
  puts "groute: total overflow after repair $overflow"
  if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
    write_db $::env(RESULTS_DIR)/groute_congested.odb
    error "groute: repair left an overflow of $overflow"
  }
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
report_clock_levels "groute"
report_stage_timing groute

close_stage groute.odb
