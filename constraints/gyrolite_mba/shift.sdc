# MODE
# Shift holds test_mode and scan_en high, so every flop takes SI and each clock mux
# passes its group's scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# RESET
# The tester holds rst_n high while the chains shift. test_mode passes the pin straight
# to the resets and to the output gates, so it is held here rather than bounded.
set_case_analysis 1 [get_ports rst_n]

# CLOCKS
# The tester staggers the four group clocks by 1 ns to spread the shift current.
set period 4000
foreach group {0 1 2 3} {
    set rise [expr {$group * 1000}]
    create_clock -name scan_clk_$group -period $period -waveform [list $rise [expr {$rise + 2000}]] \
        [get_ports "scan_clk\[$group\]"]
    set_clock_uncertainty -setup 120 [get_clocks scan_clk_$group]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk_$group]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/ocv.sdc

# SCAN ENDS
# The top's own chains come first and are in group 0. Slice s has the next chains in
# order, timed against the clock of its group, s / 2.
source /opt/signoff/sdc.tcl
set slice_chains [llength [get_pins u_slice_0/scan_in*]]
set own_chains [expr {[llength [get_ports scan_in*]] - 8 * $slice_chains}]
if {$slice_chains == 0 || $own_chains <= 0} {
    error "shift.sdc: scan ports do not match the chain map ($own_chains own, $slice_chains per slice)"
}

foreach group {0 1 2 3} {
    set bits {}
    if {$group == 0} {
        for {set bit 0} {$bit < $own_chains} {incr bit} {
            lappend bits $bit
        }
    }
    set first [expr {$own_chains + 2 * $group * $slice_chains}]
    for {set bit $first} {$bit < $first + 2 * $slice_chains} {incr bit} {
        lappend bits $bit
    }
    set scan_inputs [get_ports [lmap bit $bits { string cat "scan_in\[" $bit "\]" }]]
    set scan_outputs [get_ports [lmap bit $bits { string cat "scan_out\[" $bit "\]" }]]

    set outside [at_mean_arrival scan_clk_$group]
    set_input_delay {*}$outside -max 1600 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 1600 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}

# FUNCTIONAL PORTS
# The tester drives and strobes the other pins with the shift timing of group 0, which
# clocks the top and the TAP.
set outside [at_mean_arrival scan_clk_0]
set functional_inputs [get_ports {tap_* cfg_valid cfg_data* rpt_ready tms tdi}]
set_input_delay {*}$outside -max 1600 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

set functional_outputs [get_ports {flag_* cfg_ready rpt_valid rpt_data* rpt_last}]
set_output_delay {*}$outside -max 1600 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# tdo changes on the falling edge of the TAP's clock, as IEEE 1149.1 has it, and in
# shift that clock is scan_clk[0]. The tester strobes it against that edge, with the
# north edge's budget, since tdo carries no scan data in shift.
set_output_delay {*}$outside -clock_fall -max 1600 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]

# STAGGER GROUPS
# Functional paths between the top in group 0 and the slices of groups 1 to 3 carry
# nothing in shift, since scan_en selects SI and no chain leaves its group. They keep
# the relation of the groups' own edges, 1 to 3 ns apart, with every clock's latency.
