# ushuaia_l1d constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "ushuaia_l1d.sdc: unknown mode $mode"
}

# Main clock
set clock_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period [dict get {func 5000 shift 10000} $mode]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take twice the derate of the cells.
# They are seen only in a flat netlist, since at this level the partitions are timed by their own views.
set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_32x46}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Hold test mode and scan enable for the mode
# Both are static, low in functional use and high while the chains shift.
# The implementation flow leaves both free, because it neither buffers nor repairs a constant net, and they reach
# every top flop and clock gate.
set test_level [dict get {func 0 shift 1} $mode]
if {![info exists ::env(FLOW_FREE_TEST_PINS)] || $::env(FLOW_FREE_TEST_PINS) != 1} {
  set_case_analysis $test_level [get_ports test_mode]
  set_case_analysis $test_level [get_ports scan_en]
}

# Model the neighbors' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {in_ready out_* ring_out_* scan_out*}]
set_load 10 [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_source* l2_req_data* l2_req_mask* l2_fill_credit}]

# Measure budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# West interface: instructions
set instruction_ports [get_ports {in_valid in_store in_id* in_base* in_offset* in_mask* in_data*}]
set_input_delay {*}$outside -max 400 $instruction_ports
set_input_delay {*}$outside -min 0 $instruction_ports

# West interface: ready and lane results
set result_ports [get_ports {in_ready out_*}]
set_output_delay {*}$outside -max 450 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# East interface: L2 requests and fill credits out
set link_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_source* l2_req_data* l2_req_mask* l2_fill_credit}]
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# East interface: fills and request credits in
set link_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_source* l2_fill_sector* l2_fill_data*}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# North interface: configuration ring
set_input_delay {*}$ring_outside -max 2200 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 2200 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains
# The last chain holds the ring node's flops and is the only one on ring_clk. Every other chain shifts on clk.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend main_scan_in "scan_in\[$chain\]"
  lappend main_scan_out "scan_out\[$chain\]"
}
# The scan flops' SI arcs are timed in functional use too, where the scan ports sit still. They get a
# functional budget there that leaves the wire to the southern partitions most of the cycle, and the
# tester's 3 ns while shifting.
set scan_delay [dict get {func 100 shift 3000} $mode]
set_input_delay {*}$outside -max $scan_delay [get_ports $main_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $main_scan_in]
set_output_delay {*}$outside -max $scan_delay [get_ports $main_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $main_scan_out]
set_input_delay {*}$ring_outside -max $scan_delay [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max $scan_delay [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Each crossing is bounded to one clk period, so that the bits of a handshake or a
# static setting settle together at their synchronizer, and its hold check is dropped, since the edges bear no
# relation to each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and released through the reset synchronizers, and in test mode
# they drive the domains' resets directly. Their paths are only bounded, because the tester and the reset
# controller hold them steady around every clock edge.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Hold both resets inactive while the chains shift
# The tester keeps them high through shift, so the test-mode bypass from each reset port to its domain carries no
# transition in that mode. Functional use leaves them free.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}
