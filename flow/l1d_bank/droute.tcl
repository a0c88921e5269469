# l1d_bank detailed route

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/pin_edges.tcl
set ::clock_tree_built 1
open_stage groute.odb
set reports $::env(REPORTS_DIR)
if {![grt::have_routes]} {
  error "droute: groute.odb has no global route"
}

# Keep vias off the data macros' pin ends
# The macros' M4 pins are shorter than the M4 enclosure of VIA45, so a via on an M5 track within half an enclosure
# of a pin's inner end reaches over the macro's M4 obstruction and shorts to it. The pins are reached by planar M4
# access, so a cut obstruction from the macro's far edge to half an enclosure past the pins' inner end moves each
# via to a track outside the macro and costs no access point. It covers the whole macro, because with a narrow one
# the router ran a boxed-in pin's M4 inward past it and dropped the via over the macro's supply pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cut_layer [$tech findLayer V4]
set enclosure_half 0
foreach box [[$tech findVia VIA45] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M4"} {
    set enclosure_half [expr {max([$box xMax], -[$box xMin])}]
  }
}
if {$enclosure_half == 0} {
  error "droute: VIA45 has no M4 enclosure"
}
foreach column [data_pin_columns] {
  lassign $column inst pins_left pins_right
  set outline [$inst getBBox]
  if {$pins_right == [$outline xMax]} {
    set from [$outline xMin]
    set to [expr {$pins_left + $enclosure_half}]
  } elseif {$pins_left == [$outline xMin]} {
    set from [expr {$pins_right - $enclosure_half}]
    set to [$outline xMax]
  } else {
    error "droute: [$inst getName] has no pin column on its east or west edge"
  }
  odb::dbObstruction_create $block $cut_layer $from [$outline yMin] $to [$outline yMax]
}
puts "droute: V4 obstructions over 8 data macros, [expr {1000.0 * $enclosure_half / [$block getDbUnitsPerMicron]}] nm past the pins' inner ends"

# Route with a fixed thread count
# The router's result depends on how its work is split, so the count is pinned for repeatable runs.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop after 40 iterations
# Run U held seven violations from iteration 36 on, and its stubborn-tile iterations from 43 on took over ten
# minutes each, against half a minute before. What is left goes to the ECO stage.
set route_iterations [expr {min($::env(ROUTE_END_ITERATION), 40)}]
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Repair antennas and route again where diodes went in
check_antennas -report_file $reports/droute_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $reports/droute_antennas.rpt
}

# Stop on an unrouted net or on more violations than the ECO can be expected to clear
# A second detailed_route in the same session reported the first one's violations again on top of its own
# (run S: 3, then 6 and 9, all on one net), so the last violations are left to the ECO stage, which reads the
# wires afresh and routes those nets and their neighbours again.
set violations [drt::detailed_route_num_drvs]
set violation_limit 10
puts "droute: $violations violations left, limit $violation_limit"
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/droute_open.odb
  error "droute: some nets are not routed"
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/droute_violations.odb
}
if {$violations > $violation_limit} {
  error "droute: $violations routing violations, see $reports/droute_drc.rpt"
}

close_stage droute.odb
