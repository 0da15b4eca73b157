# Hold of the paths that start at a hardened slice's output, for the top's last routed
# rounds. The same step stands inline in flow/eco_trim.tcl, at its own margin, which
# was built before it moved here. The caller holds the func constraints and the
# parasitics of its input, with global routing open for incremental changes.

# Endpoints under the margin at the fast corner whose worst path starts at a slice's
# output pin, and the other endpoints under it.
proc block_hold_endpoints {margin} {
    set from_blocks {}
    set others {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
        set startpoint [get_property $path_end startpoint]
        set endpoint [get_property $path_end endpoint]
        if {![get_property $startpoint is_port]
            && [[[sta::sta_to_db_inst [get_cells -of_objects $startpoint]] getMaster] isBlock]} {
            lappend from_blocks $endpoint
        } else {
            lappend others $endpoint
        }
    }
    return [list $from_blocks $others]
}

# repair_timing takes the paths from the slices to the margin, every other endpoint
# held out of the repair in the session, within repair_share of the cell area in hold
# cells. An endpoint that repair leaves short, with setup_reserve at the slow corner to
# spare, then takes a delay cell ahead of its pin, stepped up the HB ladder until its
# hold reaches the margin, while the hold cells stay under pad_share of the cell area.
# Returns a line for the stage's repair report.
proc repair_block_hold {margin repair_share pad_share setup_reserve} {
    set block [ord::get_db_block]
    lassign [block_hold_endpoints $margin] from_blocks held_out
    foreach endpoint $held_out {
        set_false_path -hold -to $endpoint
    }
    set cells_before [llength [$block getInsts]]
    repair_hold_within $margin $repair_share
    foreach endpoint $held_out {
        sta::unset_path_exceptions -hold -to $endpoint
    }
    set repaired [expr {[llength [$block getInsts]] - $cells_before}]

    set padded 0
    set pad_area 0.073                  ;# um2, BUFx2_ASAP7_75t_SL
    lassign [hold_buffer_area] cell_area hold_area
    set short [lindex [block_hold_endpoints $margin] 0]
    set left 0
    foreach endpoint $short {
        if {[get_property $endpoint is_port] || [corner_slack $endpoint max slow] < $setup_reserve + 25.0} {
            incr left
            continue
        }
        if {$hold_area + $padded * $pad_area > $pad_share * ($cell_area + $padded * $pad_area)} {
            incr left
            continue
        }
        set cell_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        # Named hold_N by insert_buffer's numbering, which the hold cell count takes in.
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $endpoint -location [inst_centre $cell_inst] \
            -buffer_name hold_ -net_name hold_late_$padded
        incr padded
        regexp {([^/]+)$} [get_full_name $endpoint] -> pin_name
        set delay [[driver_of [[$cell_inst findITerm $pin_name] getNet]] getInst]
        foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
            if {[corner_slack $endpoint min fast] >= $margin} {
                break
            }
            set before [[$delay getMaster] getName]
            replace_cell [string map {\\ ""} [$delay getName]] ${size}_ASAP7_75t_SL
            if {[corner_slack $endpoint max slow] < $setup_reserve} {
                replace_cell [string map {\\ ""} [$delay getName]] $before
                break
            }
        }
        if {[corner_slack $endpoint min fast] < $margin} {
            incr left
        }
    }
    return [format "%d endpoints from the slices under %.0f ps of hold at fast, %d cells added by repair and %d delay cells at pins, %d left under the margin, %d other endpoints held out" \
        [llength $from_blocks] $margin $repaired $padded $left [llength $held_out]]
}
