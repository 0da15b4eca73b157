# MODE
# At-speed capture runs on core_clk with test_mode high and scan_en low, so every flop
# takes D and the resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# RESET
# The tester holds rst_n high through the launch and capture edges, as in shift.
# test_mode passes the pin straight to the synchronous resets and to the output gates,
# so it is held here rather than bounded to one cycle.
set_case_analysis 1 [get_ports rst_n]

source constraints/gyrolite_mba/at_speed.sdc
