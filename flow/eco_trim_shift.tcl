source flow/lib/load.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# Hold in shift at the slow and fast corners of every pin that a functional input port reaches
# through buffers, on the database and parasitics that the trim round starts from.
# The round (flow/eco_trim.tcl) reads the same pins in func and takes the difference
# as each pin's shift offset, since a cell on the path moves both modes alike.
read_db $::env(TRIM_DB)
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/shift.sdc
read_shift_constraints
read_spef $::env(TRIM_SPEF)
read_shift_constraints

# The functional ports are timed in shift against group 0's clock, which clocks the
# top's registers and two slices.
set channel [open $::env(TRIM_SHIFT_TSV).tmp w]
set offsets [flat_offsets scan_clk_0]
puts $channel "flat\t[dict get $offsets slow]\t[dict get $offsets fast]"
set count 0
foreach port [get_ports $::env(TRIM_PORTS)] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        puts $channel "[get_full_name $pin]\t[corner_slack $pin min slow]\t[corner_slack $pin min fast]"
        incr count
    }
}
close $channel
if {$count == 0} {
    error "no port sinks found for $::env(TRIM_PORTS)"
}
file rename -force $::env(TRIM_SHIFT_TSV).tmp $::env(TRIM_SHIFT_TSV)
puts "shift hold read at $count port sinks"
