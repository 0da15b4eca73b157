source flow/lib/load.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/vt.tcl

# Hold in shift for eco_drive, read in a session of its own, since a mode's
# constraints cannot be unloaded: every endpoint under the floor at either corner,
# with the swappable cells of its path and the setup in shift through each. The
# parasitics are read for each corner, as sign-off reads them.
read_db $::env(DRIVE_DB)
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/shift.sdc
read_shift_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(DRIVE_SPEF)
}
array unset ::clock_arrival::chosen
read_shift_constraints

set floor $::env(DRIVE_HOLD_FLOOR)
set channel [open $::env(DRIVE_SHIFT_TSV).tmp w]
set count 0
foreach corner {slow fast} {
    foreach {endpoint insts} [collect_paths min $corner $floor] {
        set cells {}
        foreach inst $insts {
            if {[swappable $inst]} {
                lappend cells [$inst getName] [through_slack $inst max]
            }
        }
        puts $channel [join [list [get_full_name $endpoint] $corner \
            [get_property $endpoint slack_min] $cells] \t]
        incr count
    }
}
close $channel
file rename -force $::env(DRIVE_SHIFT_TSV).tmp $::env(DRIVE_SHIFT_TSV)
puts "shift hold: $count endpoints under $floor ps"

# Hold in shift at each functional input port's sinks, at both corners, and the flat
# offsets of group 0's clock, for eco_drive's port step, as flow/eco_vt_shift.tcl
# reads them for eco_vt but with the parasitics read for each corner.
if {[array size ::clock_arrival::chosen] == 0 || [llength [array names ::clock_arrival::chosen scan_clk_0,*]] != 1} {
    error "scan_clk_0 has [llength [array names ::clock_arrival::chosen scan_clk_0,*]] reference registers"
}
set channel [open $::env(DRIVE_PORT_TSV).tmp w]
set offsets [flat_offsets scan_clk_0]
puts $channel "flat\t[dict get $offsets slow]\t[dict get $offsets fast]"
set sinks 0
foreach port [get_ports $::env(DRIVE_PORTS)] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        puts $channel "[get_full_name $pin]\t[corner_slack $pin min slow]\t[corner_slack $pin min fast]"
        incr sinks
    }
}
close $channel
if {$sinks == 0} {
    error "no port sinks found for $::env(DRIVE_PORTS)"
}
file rename -force $::env(DRIVE_PORT_TSV).tmp $::env(DRIVE_PORT_TSV)
puts "shift hold read at $sinks port sinks"
