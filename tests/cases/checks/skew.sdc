create_clock -name core_clk -period 840 [get_ports clk]

# Data input
set_input_delay -clock core_clk 0 [get_ports d]
