source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# A round in func after the clock round (flow/eco_close.tcl) and the chains' hold
# round (flow/eco_si.tcl): repeaters on the wires whose far end is still over the slew
# limit, setup and hold repair, and one route for both rounds. The round after it
# (flow/eco_vt.tcl) changes threshold voltages only, on these wires.
set stage eco_last
set input $::env(LAST_INPUT)
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

# PARASITICS
# The chains' hold cells have no wires yet and are extracted as pins only. The port
# budgets are read again on the extracted wires (see flow/eco_close.tcl).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.before.spef
read_spef $out_dir/$stage.before.spef
read_constraints
report_stage_timing ${stage}_before

set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

# SIGNAL SLEW
# After the clock round, 47 pins stayed over the limit at sign-off at the slow corner,
# each the far load of a wire of 105 to 124 um. The worst of them on the clock round's
# database (445 ps at _27250_/A) is driven by a BUFx3 that the round's own
# repair_design put on the wire after its slew step, 123 um from its load. So
# repair_design goes first here, and the slew step follows it. The driver of each net
# over 85% of the limit is sized up first, and a net still over it takes repeaters, one
# every repeater_spacing along the line from its driver to its farthest load, each
# moved out of any slice.
repair_design -slew_margin 10 -cap_margin 10
set slew_limit [expr {0.85 * 320.0}]    ;# ps
set repeater_spacing 35.0               ;# um

set resized 0
set left {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [worst_load_slew $net] <= $slew_limit} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        lappend left [$net getName]
        continue
    }
    set inst [$driver getInst]
    while {[worst_load_slew $net] > $slew_limit && [upsize $inst]} {
        incr resized
    }
    if {[worst_load_slew $net] > $slew_limit} {
        lappend left [$net getName]
    }
}

set repeaters 0
set untouched {}
foreach name $left {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        lappend untouched $name
        continue
    }
    lassign [iterm_centre $driver] x0 y0
    set loads {}
    set far_x $x0
    set far_y $y0
    set far 0.0
    set anchor NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set anchor $iterm
        lappend loads [sta_pin $iterm]
        lassign [iterm_centre $iterm] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $far} {
            set far $distance
            set far_x $x
            set far_y $y
        }
    }
    set count [expr {max(1, int(ceil($far / $repeater_spacing)) - 1)}]
    # The repeater nearest the loads goes in first, and each next one drives the one
    # before it.
    for {set index $count} {$index >= 1} {incr index -1} {
        set share [expr {double($index) / ($count + 1)}]
        set location [free_location [list [expr {$x0 + $share * ($far_x - $x0)}] \
            [expr {$y0 + $share * ($far_y - $y0)}]]]
        # insert_buffer appends a number to the name it is given, so the new buffer
        # is found as the driver of the load that it took. (Found by name, as before
        # the seventh pass, no buffer was found, and every net kept only the repeater
        # nearest its loads.)
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_vt -net [$net getName] -load_pins $loads \
            -location $location -buffer_name slew_last_repeater_$repeaters -net_name slew_last_net_$repeaters
        set anchor [[[driver_of [$anchor getNet]] getInst] findITerm A]
        set loads [list [sta_pin $anchor]]
        incr repeaters
    }
}
append_report repair.txt "$stage: $resized size steps and $repeaters repeaters for slew on [llength $left] nets, [llength $untouched] port nets left"
foreach name $untouched {
    append_report repair.txt "$stage: slew on net $name at a port, not repaired here"
}

# SETUP
# The BIST status path from the slices' fail bits to the test access port missed by
# 22.8 ps at the fifth pass's sign-off, where the flow had read it passing, and the
# cause was not found. This round repairs it against a bound 30 ps tighter than the
# constraint's, which holds in this session only.
set bist_route_margin 30.0              ;# ps
set fail_pins [get_pins {u_slice_*/bist_fail*}]
set_max_delay [expr {$clock_period - $bist_route_margin}] -ignore_clock_latency \
    -through $fail_pins -to [get_clocks tck]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning

# HOLD
# scan_en is left free, as in the clock round, so that the chains' paths within one
# clock keep their repair.
unset_case_analysis [get_ports scan_en]
repair_hold_within 5.0 0.078
set_case_analysis 0 [get_ports scan_en]
legalize {20 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved"

# ROUTE
route_from_guides $stage
write_db $out_dir/$stage.odb.tmp

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
read_spef $out_dir/$stage.spef
read_constraints
report_stage_timing $stage
report_tree $stage
report_hold_buffers $stage
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
