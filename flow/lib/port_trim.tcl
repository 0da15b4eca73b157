# The port paths' trim of flow/eco_trim.tcl, for a later round: each delay cell on a
# functional input port's path steps through the ladder BUFx2, HB1xp67 to HB4xp67 in
# every flavour. The same procedures stand inline in flow/eco_trim.tcl, which was built
# before they moved here. The caller sets shift_offset, func_flat, shift_flat,
# flat_credit, delay_ladder, vt_order, trim_setup_margin and trim_hold_floor.

proc port_slacks {pin} {
    global shift_offset func_flat shift_flat flat_credit
    set name [get_full_name $pin]
    set setup [corner_slack $pin max slow]
    set setup [expr {min($setup, $setup - [dict get $func_flat slow])}]
    set hold 1e9
    foreach corner {slow fast} {
        set func_hold [corner_slack $pin min $corner]
        set shift_hold [expr {$func_hold - [dict get $shift_offset $name $corner]}]
        set hold [expr {min($hold, $func_hold, $shift_hold,
            $func_hold + [dict get $func_flat $corner] + $flat_credit,
            $shift_hold + [dict get $shift_flat $corner] + $flat_credit)}]
    }
    return [list $setup $hold]
}

# The chain cells that drive only the next cell of the path, each with its
# alternatives: stem (cell family and size) and threshold voltage.
proc chain_cells {pin} {
    set cells {}
    foreach inst [chain_insts $pin] {
        set loads 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            break
        }
        if {[regexp {^(BUFx2|HB[1-4]xp67)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc set_chain_cell {inst size vt} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [string map {\\ ""} [$inst getName]] ${size}_ASAP7_75t_$vt
    $inst setDoNotTouch $held
}

# For one pin, each chain cell in turn tries every size and flavour, and keeps the
# one that serves the aim best. Aim faster: setup is the side to raise and hold the
# side to keep over its floor; aim slower the other way round. Of the choices that
# keep the other side (over its floor, or no worse than before), one that reaches
# the margin and keeps the most of the other side wins, else the one that raises
# the side most.
proc trim_pin {pin aim} {
    global delay_ladder vt_order trim_setup_margin trim_hold_floor
    if {$aim eq "faster"} {
        set raise_target $trim_setup_margin
        set keep_floor $trim_hold_floor
    } else {
        set raise_target $trim_hold_floor
        set keep_floor $trim_setup_margin
    }
    set changes 0
    foreach inst [chain_cells $pin] {
        lassign [port_slacks $pin] setup hold
        lassign [expr {$aim eq "faster" ? [list $setup $hold] : [list $hold $setup]}] raise keep
        if {$raise >= $raise_target} {
            break
        }
        regexp {^(.*)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt
        set keep_limit [expr {min($keep_floor, $keep)}]
        set best [list $size $vt]
        set best_raise $raise
        set best_keep $keep
        foreach try_size $delay_ladder {
            foreach try_vt $vt_order {
                if {$try_size eq $size && $try_vt eq $vt} {
                    continue
                }
                set_chain_cell $inst $try_size $try_vt
                lassign [port_slacks $pin] try_setup try_hold
                lassign [expr {$aim eq "faster" ? [list $try_setup $try_hold] : [list $try_hold $try_setup]}] \
                    try_raise try_keep
                if {$try_keep < $keep_limit} {
                    continue
                }
                set reaches [expr {$try_raise >= $raise_target}]
                set best_reaches [expr {$best_raise >= $raise_target}]
                if {($reaches && !$best_reaches) || ($reaches && $try_keep > $best_keep)
                    || (!$reaches && !$best_reaches && $try_raise > $best_raise)} {
                    set best [list $try_size $try_vt]
                    set best_raise $try_raise
                    set best_keep $try_keep
                }
            }
        }
        set_chain_cell $inst {*}$best
        if {$best ne [list $size $vt]} {
            incr changes
        }
    }
    return $changes
}
