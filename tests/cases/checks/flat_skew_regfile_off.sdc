create_clock -name core_clk -period 840 [get_ports clk]

# One register file's write clock is held low, as a clock gate shut by a test control
# would leave it.
set_case_analysis 0 [get_pins u_block_1/u_regfile/wclk]
