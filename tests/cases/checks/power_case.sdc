# Idle power case

# Main clock
create_clock -name clk -period 1000 [get_ports clk]

# Ports
set_input_delay -clock clk 100 [get_ports {enable data_in}]
set_output_delay -clock clk 100 [get_ports data_out]
