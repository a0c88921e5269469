# l1d_bank constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "l1d_bank.sdc: unknown mode $mode"
}

# Main clock
set clock_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold test mode and scan enable for the mode
# Both are static, low in functional use and high while the chains shift.
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]

# Model the top's repeaters at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Measure budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests from the select stage
# The -min of 0 covers a top register that is clocked up to 25 ps before the common target.
set request_ports [get_ports {req_* rst_in}]
set_input_delay {*}$outside -max 300 $request_ports
set_input_delay {*}$outside -min 0 $request_ports

# Responses and acknowledges to the merge and select stages
set response_ports [get_ports {rsp_* ack_*}]
set_output_delay {*}$outside -max 400 $response_ports
set_output_delay {*}$outside -min 0 $response_ports

# Credit returns to the select stage
# The top uses the entry and record credits in its select checks in the cycle they leave, so they get 850 ps
# outside and the partition keeps 150 ps from its mean register clock to the pins. These two delays replace
# the acknowledge budget above.
set credit_ports [get_ports {ack_entry_credit ack_record_credit}]
set_output_delay {*}$outside -max 850 $credit_ports
set_output_delay {*}$outside -min 0 $credit_ports

# Scan chains
# The scan flops' SI arcs are timed in functional use too, where the scan ports sit still. They get a
# functional budget there, 500 ps to match the top's wire from the north edge, and the top's 3 ns while
# shifting.
set scan_delay [dict get {func 500 shift 3000} $mode]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

