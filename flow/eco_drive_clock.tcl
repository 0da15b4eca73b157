source flow/lib/load.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# Slew at the registers' clock pins at the typical corner, where sign-off bounds it,
# read for eco_drive in a session of its own with the typical libraries alone: every
# pin over the target, with the cell that drives its net.
read_db $::env(DRIVE_DB)
read_timing_libraries {typical}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
read_spef $::env(DRIVE_SPEF)
array unset ::clock_arrival::chosen
read_constraints

set target $::env(DRIVE_CLOCK_SLEW)
set channel [open $::env(DRIVE_CLOCK_TSV).tmp w]
set count 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts $channel [join [list [get_full_name $pin] $slew [[[driver_of $net] getInst] getName]] \t]
    incr count
}
close $channel
file rename -force $::env(DRIVE_CLOCK_TSV).tmp $::env(DRIVE_CLOCK_TSV)
puts [format "clock slew at typical: %d register clock pins over %.1f ps, worst %.1f ps" $count $target $worst]
