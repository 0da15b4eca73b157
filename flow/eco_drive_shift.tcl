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
