source flow/lib/load.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# Hold in shift at the slow and fast corners of every pin that a functional input
# port reaches through buffers, for eco_vt, on the database and parasitics that it
# starts from, and the flat reference offset of group 0's clock. As
# flow/eco_trim_shift.tcl, except that the reference registers are chosen once more
# on the extracted parasitics and only those choices kept: with both kept, the
# offset read 14 ps off at SS on a trial.
read_db $::env(VT_DB)
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/shift.sdc
read_shift_constraints
read_spef $::env(VT_SPEF)
array unset ::clock_arrival::chosen
read_shift_constraints
if {[llength [array names ::clock_arrival::chosen scan_clk_0,*]] != 1} {
    error "scan_clk_0 has [llength [array names ::clock_arrival::chosen scan_clk_0,*]] reference registers"
}

set channel [open $::env(VT_SHIFT_TSV).tmp w]
set offsets [flat_offsets scan_clk_0]
puts $channel "flat\t[dict get $offsets slow]\t[dict get $offsets fast]"
set count 0
foreach port [get_ports $::env(VT_PORTS)] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        puts $channel "[get_full_name $pin]\t[corner_slack $pin min slow]\t[corner_slack $pin min fast]"
        incr count
    }
}
close $channel
if {$count == 0} {
    error "no port sinks found for $::env(VT_PORTS)"
}
file rename -force $::env(VT_SHIFT_TSV).tmp $::env(VT_SHIFT_TSV)
puts "shift hold read at $count port sinks"
