source flow/lib/load.tcl
source flow/lib/bumps.tcl

read_db $out_dir/place.odb
read_timing_libraries {slow}
read_constraints

# M8 and M9 have no resistance in the platform, which stops the solver. They take
# sign-off's 0.401 ohm a square at the layer's 0.04 um width. The lower layers and the
# cuts already match sign-off's figures through the platform's own values.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1.47e-1
estimate_parasitics -placement

# POWER
# Cells switch at the activity of the sustained testbench run when its annotation from
# sign-off is given in ACTIVITY, and otherwise at an input toggle rate of 0.2, which
# gave about twice the logic power of that run. The register files count as sign-off
# counts them, at their Liberty power (clock pins, about 6.4 mW each at this clock) with
# the 2.0 mW full-rate figure on top. A hardened block counts at the total of its own
# analysis.
if {[info exists ::env(ACTIVITY)]} {
    namespace eval ::so {}
    source $::env(ACTIVITY)
} else {
    set_power_activity -input -activity 0.2
}
set regfile_power 2.0e-3
set block_power [dict create]
foreach block $hardened_blocks {
    set block_dir build/$block
    if {[info exists block_view_dir]} {
        set block_dir [file dirname $block_view_dir]
    }
    set channel [open $block_dir/reports/ir_total_power.txt]
    dict set block_power $block [string trim [read $channel]]
    close $channel
}

file mkdir $out_dir/reports
report_power > $out_dir/reports/ir_power.rpt
set cell_power [lindex [sta::design_power [sta::find_scene slow]] 3]
set added_power 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $regfile_master} {
        set sta_inst [sta::find_instance [$inst getName]]
        set power [expr {[lindex [sta::instance_power $sta_inst [sta::find_scene slow]] 3] \
            + $regfile_power}]
        set added_power [expr {$added_power + $regfile_power}]
    } elseif {[dict exists $block_power $master]} {
        set power [dict get $block_power $master]
        set added_power [expr {$added_power + $power}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set total_power [expr {$cell_power + $added_power}]
set channel [open $out_dir/reports/ir_total_power.txt w]
puts $channel $total_power
close $channel
puts [format "power: %.1f mW from Liberty, %.1f mW added for register files and blocks" \
    [expr {$cell_power * 1e3}] [expr {$added_power * 1e3}]]

# STATIC DROP
proc worst_drop {voltage_file nominal} {
    set channel [open $voltage_file]
    gets $channel
    set worst 0.0
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($nominal - $volts))}]
    }
    close $channel
    return $worst
}

# The top is fed at sign-off's points on the M9 straps under its bumps, and the slice
# over its M6 pins.
set supply $corner_volts(slow)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set channel [open $out_dir/ir.rpt.tmp w]
foreach net {VDD VSS} {
    set source_args {}
    if {[info exists bump_pitch]} {
        set source_file $out_dir/bumps_$net.csv
        write_bump_sources $net $source_file
        set source_args [list -vsrc $source_file]
    }
    set voltage_file $out_dir/reports/ir_$net.csv
    analyze_power_grid -net $net {*}$source_args -voltage_file $voltage_file
    set worst [worst_drop $voltage_file [expr {$net eq "VDD" ? $supply : 0.0}]]
    puts $channel [format "%s worst drop %.2f mV, %.3f%% of %.2f V at %.1f mW" \
        $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply \
        [expr {$total_power * 1e3}]]
}
close $channel
file rename -force $out_dir/ir.rpt.tmp $out_dir/ir.rpt
