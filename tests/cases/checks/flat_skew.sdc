create_clock -name core_clk -period 840 [get_ports clk]
