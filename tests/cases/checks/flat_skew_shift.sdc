# Group 1 clocks slices 2 and 3, but here it reaches copies 0 and 1.
create_clock -name scan_clk_1 -period 4000 -waveform {1000 3000} [get_ports clk]
