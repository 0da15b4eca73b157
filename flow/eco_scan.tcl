source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# Hold in shift of the paths from the scan inputs, as the flat timing check reads
# them, on eco_trim's routed database and parasitics. A scan input is timed from the
# mean clock arrival of its stagger group's registers; read flat, with the slices'
# registers in, that mean lies earlier (flat_offsets), so a chain head that sign-off
# of the top alone passes can miss flat. On the eighth pass's first build the flat
# check read scan_in[20] into its chain head at -7.6 ps at FF and -3.5 ps at SS in
# shift, against +1.7 ps at FF at sign-off of the top alone. Each scan input's sink
# (a top flop's SI or a slice's scan input) whose flat hold is under the floor at
# either corner takes a delay cell ahead of its pin, stepped through the sizes and
# flavours until both corners reach the floor. The pins carry scan data alone, so no
# functional path is longer for it. The cells go in under an incremental global
# route, and eco_slew routes them.
set stage eco_scan
set input $::env(SCAN_INPUT)
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/shift.sdc
set block [ord::get_db_block]
read_shift_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_spef $out_dir/$input.spef
# The reference registers are chosen again on the extracted parasitics, and only
# those choices are kept.
array unset ::clock_arrival::chosen
read_shift_constraints

# The floor covers what eco_slew's route moves (up to 5 ps on these pins between
# eco_trim and sign-off on the seventh pass).
set scan_flat_floor 6.0                 ;# ps, both corners
set scan_setup_reserve 100.0            ;# ps, slow corner, shift
set pad_share 0.079                     ;# hold cells' share of the cell area

# flat_offsets (flow/lib/close.tcl) for a group clock that may clock no register of
# the top's own, as groups 1 to 3 do: the flat mean over the top's registers and the
# slices' (clock pin arrival plus the views' mean insertion), less the arrival of the
# register that the budget counts from.
proc group_flat_offsets {clock_name} {
    set own [flop_clock_pins [get_clocks $clock_name]]
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [sta_pin [$inst findITerm clk]]
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock_name] >= 0} {
                lappend slices $pin
            }
        }
    }
    set reference ""
    set keys [array names ::clock_arrival::chosen $clock_name,*]
    if {[llength $keys] > 1} {
        error "$clock_name has [llength $keys] reference registers"
    }
    foreach key $keys {
        set reference $::clock_arrival::chosen($key)
    }
    # A group clock that clocks no register of the top's own has no reference
    # register: its scan inputs count from the ideal edge, alone and flat alike.
    if {$reference eq ""} {
        if {[llength $own] > 0} {
            error "no reference register for $clock_name"
        }
        append_report repair.txt "eco_scan: $clock_name has no reference register, flat offset 0"
        return {slow 0.0 fast 0.0}
    }
    set block_flops [block_flop_count]
    set offsets {}
    foreach corner {slow fast} side {max min} {
        set total 0.0
        foreach pin $own {
            set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
        }
        foreach pin $slices {
            set total [expr {$total + $block_flops * ([get_property $pin arrival_${side}_rise] + [block_insertion $corner])}]
        }
        set flat [expr {$total / ([llength $own] + $block_flops * [llength $slices])}]
        dict set offsets $corner [expr {$flat - [get_property $reference arrival_${side}_rise]}]
    }
    append_report repair.txt [format "eco_scan: flat reference offset of %s %.1f ps at slow, %.1f ps at fast" \
        $clock_name [dict get $offsets slow] [dict get $offsets fast]]
    return $offsets
}

set offsets {}
foreach group {0 1 2 3} {
    dict set offsets scan_clk_$group [group_flat_offsets scan_clk_$group]
}

# The capture clock of a sink, or "" where no hold check ends on it: the slice's
# timing model checks no hold at its scan inputs, whose first register the flat
# check reads inside the slice.
proc capture_clock {pin} {
    set path_end [find_timing_paths -to $pin -path_delay min -corner fast]
    if {[llength $path_end] == 0} {
        return ""
    }
    return [get_full_name [get_property $path_end endpoint_clock]]
}

proc flat_hold {pin clock} {
    global offsets
    set worst 1e9
    foreach corner {slow fast} {
        set worst [expr {min($worst, [corner_slack $pin min $corner] + [dict get $offsets $clock $corner])}]
    }
    return $worst
}

set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

set sinks 0
set unchecked 0
set short 0
set padded 0
set left {}
set pad_area 0.073                      ;# um2, BUFx2_ASAP7_75t_SL
lassign [hold_buffer_area] cell_area hold_area
foreach port [get_ports scan_in*] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        incr sinks
        set clock [capture_clock $pin]
        if {$clock eq ""} {
            incr unchecked
            continue
        }
        set before [flat_hold $pin $clock]
        if {$before >= $scan_flat_floor} {
            continue
        }
        incr short
        if {$hold_area + $padded * $pad_area > $pad_share * ($cell_area + $padded * $pad_area)} {
            lappend left [format "%s (%.1f ps flat, no hold area left)" [get_full_name $pin] $before]
            continue
        }
        # Named hold_N by insert_buffer's numbering, which the hold cell count takes in.
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -location [iterm_centre $iterm] \
            -buffer_name hold_ -net_name hold_scan_$padded
        incr padded
        set delay [[driver_of [$iterm getNet]] getInst]
        set reached 0
        foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
            foreach vt {SL L R} {
                replace_cell [string map {\\ ""} [$delay getName]] ${size}_ASAP7_75t_$vt
                if {[corner_slack $pin max slow] < $scan_setup_reserve} {
                    error "$stage: [get_full_name $pin] under $scan_setup_reserve ps of setup in shift"
                }
                if {[flat_hold $pin $clock] >= $scan_flat_floor} {
                    set reached 1
                    break
                }
            }
            if {$reached} {
                break
            }
        }
        if {!$reached} {
            lappend left [format "%s (%.1f ps flat after %s)" [get_full_name $pin] [flat_hold $pin $clock] \
                [[$delay getMaster] getName]]
        }
    }
}
if {$sinks == 0} {
    error "$stage: no scan input sinks found"
}
append_report repair.txt [format "%s: %d scan input sinks, %d with no hold check at this level, %d under %.0f ps of flat hold in shift, %d delay cells added, %d left short" \
    $stage $sinks $unchecked $short $scan_flat_floor $padded [llength $left]]
foreach line $left {
    append_report repair.txt "$stage: scan input sink $line"
}

legalize {20 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect
append_report repair.txt "$stage: [cells_changed $locations] cells added or moved"
report_hold_buffers $stage
write_db $out_dir/$stage.odb.tmp
# The parasitics stay eco_trim's: exact for every net but the few that this round
# splits, which eco_slew reads and then routes again.
file copy -force $out_dir/$input.spef $out_dir/$stage.spef
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
