# Two-level timing case

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ports
set_input_delay -clock clk 100 [get_ports in_a]
set_output_delay -clock clk 100 [get_ports out_b]
