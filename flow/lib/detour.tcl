# DETOURS
# A run of cells on a path short of setup can stand far outside the box of the run's
# entry and exit points, so that the path goes out to the run and comes back. The
# placer puts a cell at the centre of all its nets, and a gate that ORs one late input
# with several early ones follows the early ones. On the fourteenth pass's top, the
# OR of the slices' BIST fail bits took slice 7's bit 7 from (239.8, 122.6) um west to
# an OR4 and an OR5 at x = 132.5 um, beside the seven bits of slice 0 that they also
# took, and back east to the next OR at (205.5, 122.0) um: 180 um of wire where 34 would
# do, and the path into BIST_STATUS read -33.9 ps of setup at SS after eco_trim.
#
# Each such run moves to the nearest point of that box, so that the path's wire is as
# short as its entry and exit allow, while the run's other inputs, which had slack
# enough to pull it away, travel the distance instead. Only paths between registers
# or blocks are taken: the port paths have their own trim, which places their delay
# cells beside the sink. A run is taken only where the detour saves detour_gain um
# of wire, and its cells are combinational, placed and free to move.
#
# Procedures take the database block; the caller sets detour_setup_margin (ps at the
# slow corner) and detour_gain (um), and legalizes afterwards.

# The database instances along a path, from its startpoint's cell to its endpoint's
# cell, each with the pin where the path enters it and the pin where it leaves.
proc path_stages {path_end} {
    set stages {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            return {}
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[llength $stages] > 0 && [lindex $stages end 0] eq $inst} {
            lset stages end 2 $iterm
        } else {
            lappend stages [list $inst $iterm $iterm]
        }
    }
    return $stages
}

proc movable_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
        || [$inst getPlacementStatus] ne "PLACED"
        || [regexp {^(BUF|INV|HB[1-4])} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
            return 0
        }
    }
    return 1
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The best run of one path: from the output of stage i to the input of stage j, the
# stages between them all movable and all outside the box of those two points. The
# detour is the wire through the run less the straight distance. Returns
# {gain entry exit insts} or an empty list.
proc path_detour {stages} {
    set best {}
    set best_gain 0.0
    set count [llength $stages]
    for {set i 0} {$i < $count - 2} {incr i} {
        set entry [iterm_centre [lindex $stages $i 2]]
        set through 0.0
        set previous $entry
        set run {}
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $stages $j] inst in out
            set through [expr {$through + [manhattan $previous [iterm_centre $in]]}]
            if {[llength $run] > 0} {
                set exit [iterm_centre $in]
                set gain [expr {$through - [manhattan $entry $exit]}]
                set outside 1
                foreach cell $run {
                    lassign [inst_centre $cell] x y
                    if {$x >= min([lindex $entry 0], [lindex $exit 0]) - 2.0
                        && $x <= max([lindex $entry 0], [lindex $exit 0]) + 2.0
                        && $y >= min([lindex $entry 1], [lindex $exit 1]) - 2.0
                        && $y <= max([lindex $entry 1], [lindex $exit 1]) + 2.0} {
                        set outside 0
                    }
                }
                if {$outside && $gain > $best_gain} {
                    set best_gain $gain
                    set best [list $gain $entry $exit $run]
                }
            }
            if {![movable_cell $inst]} {
                break
            }
            lappend run $inst
            set previous [iterm_centre $out]
        }
    }
    return $best
}

# Moves the runs of every path that ends short of the margin at the slow corner and
# returns the report lines. A cell moves once, for the worst path that takes it; up
# to ten paths an endpoint are read, since the next path to the same endpoint may
# pass another run.
proc move_detours {stage} {
    global detour_setup_margin detour_gain
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moved {}
    set lines {}
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
        -slack_max $detour_setup_margin -group_path_count 10000 -endpoint_path_count 10 -unique_paths_to_endpoint]
    foreach path_end $paths {
        set stages [path_stages $path_end]
        if {[llength $stages] < 3} {
            continue
        }
        set detour [path_detour $stages]
        if {[llength $detour] == 0} {
            continue
        }
        lassign $detour gain entry exit run
        if {$gain < $detour_gain} {
            continue
        }
        set taken 0
        foreach cell $run {
            if {[dict exists $moved [$cell getName]]} {
                set taken 1
            }
        }
        if {$taken} {
            continue
        }
        set x0 [expr {min([lindex $entry 0], [lindex $exit 0])}]
        set x1 [expr {max([lindex $entry 0], [lindex $exit 0])}]
        set y0 [expr {min([lindex $entry 1], [lindex $exit 1])}]
        set y1 [expr {max([lindex $entry 1], [lindex $exit 1])}]
        set names {}
        foreach cell $run {
            lassign [inst_centre $cell] x y
            set target [free_location [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]]
            set box [$cell getBBox]
            $cell setLocation [expr {round([lindex $target 0] * $dbu) - [$box getDX] / 2}] \
                [expr {round([lindex $target 1] * $dbu) - [$box getDY] / 2}]
            $cell setPlacementStatus PLACED
            dict set moved [$cell getName] 1
            lappend names [format "%s (%.1f, %.1f) to (%.1f, %.1f)" [$cell getName] $x $y {*}$target]
        }
        lappend lines [format "%s: path to %s at %.1f ps, detour of %.0f um: %s" $stage \
            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $gain [join $names ", "]]
    }
    lappend lines [format "%s: %d cells moved off detours" $stage [dict size $moved]]
    return $lines
}
