# Two-level timing case for the credit budgets

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ports
set_input_delay -clock clk 100 [get_ports in_a]
set_output_delay -clock clk 100 [get_ports out_b]

# Load the top's wires
# The entry credit's wire takes more than the acknowledges' 400 ps and less than the credits' 850 ps, the record
# credit's more than 850 ps, and the miss descriptor's the same as the entry credit's.
set_load 120 [get_nets entry_wire]
set_load 220 [get_nets record_wire]
set_load 120 [get_nets miss_wire]
