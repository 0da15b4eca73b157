# Repeater places along a net's routed path, for the top's last routed rounds. The
# same procedures stand in flow/eco_trim.tcl, which was built before they moved here.
# slice_boxes, the hardened blocks' boxes in um, is set by the caller.

proc over_slice {point} {
    global slice_boxes
    lassign $point x y
    foreach box $slice_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 0.5 && $x < $x1 + 0.5 && $y > $y0 - 0.5 && $y < $y1 + 0.5} {
            return 1
        }
    }
    return 0
}

# The path of a net's global route from one point to another, as the corners where
# one guide meets the next, in um. Guides that touch or overlap are neighbours.
proc guide_path {net from to} {
    set dbu [[ord::get_db_block] getDefUnits]
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    }
    set count [llength $boxes]
    set start -1
    set end -1
    set start_distance 1e9
    set end_distance 1e9
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        foreach point [list $from $to] which {start end} {
            lassign $point x y
            set distance [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
            if {$distance < [set ${which}_distance]} {
                set ${which}_distance $distance
                set $which $i
            }
        }
    }
    if {$start < 0 || $start_distance > 2.0 || $end_distance > 2.0} {
        return {}
    }
    set previous [dict create $start -1]
    set queue [list $start]
    while {[llength $queue] > 0 && ![dict exists $previous $end]} {
        set queue [lassign $queue i]
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        for {set j 0} {$j < $count} {incr j} {
            if {[dict exists $previous $j]} {
                continue
            }
            lassign [lindex $boxes $j] bx0 by0 bx1 by1
            if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                dict set previous $j $i
                lappend queue $j
            }
        }
    }
    if {![dict exists $previous $end]} {
        return {}
    }
    set chain {}
    for {set i $end} {$i >= 0} {set i [dict get $previous $i]} {
        set chain [linsert $chain 0 $i]
    }
    set points [list $from]
    foreach i [lrange $chain 0 end-1] j [lrange $chain 1 end] {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        lappend points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2.0}] \
            [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2.0}]]
    }
    lappend points $to
    return $points
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# The point at a distance along a path.
proc path_point {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {$distance / $step}]
            return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
}

# A point of a route that runs along a slice's edge, within a gcell of it, moves out
# across that edge by the halo and half a cell; a point deeper inside is over the
# slice, where the router took an upper layer and no cell can stand.
proc off_slice {point} {
    global slice_boxes
    lassign $point x y
    foreach box $slice_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - 0.5 || $x >= $x1 + 0.5 || $y <= $y0 - 0.5 || $y >= $y1 + 0.5} {
            continue
        }
        set edges [list [list [expr {$x - $x0}] [list [expr {$x0 - 1.5}] $y]] \
            [list [expr {$x1 - $x}] [list [expr {$x1 + 1.5}] $y]] \
            [list [expr {$y - $y0}] [list $x [expr {$y0 - 1.5}]]] \
            [list [expr {$y1 - $y}] [list $x [expr {$y1 + 1.5}]]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] depth moved
        if {$depth > 1.5 || [over_slice $moved] || ![in_core $moved]} {
            return {}
        }
        return $moved
    }
    return $point
}

proc in_core {point} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    lassign $point x y
    return [expr {$x > [$core xMin] / double($dbu) + 0.5 && $x < [$core xMax] / double($dbu) - 0.5
        && $y > [$core yMin] / double($dbu) + 0.5 && $y < [$core yMax] / double($dbu) - 0.5}]
}

# The nearest point to a distance along a path where a cell can stand, searched in
# steps of 1 um up to a reach either way.
proc free_path_point {points distance reach} {
    for {set offset 0.0} {$offset <= $reach} {set offset [expr {$offset + 1.0}]} {
        foreach sign {1 -1} {
            set point [off_slice [path_point $points [expr {$distance + $sign * $offset}]]]
            if {[llength $point] > 0} {
                return $point
            }
        }
    }
    return {}
}

# Places at equal steps along a path, driver end first; an empty place where none is
# free within a quarter step.
proc repeater_places {points count} {
    set step [expr {[path_length $points] / ($count + 1)}]
    set places {}
    for {set index 1} {$index <= $count} {incr index} {
        lappend places [free_path_point $points [expr {$index * $step}] [expr {$step / 4.0}]]
    }
    return $places
}

# From a point along the vertical channel (or core margin) nearest it to the
# horizontal one (the spine or the strip) nearest the middle of the two points,
# across it to the vertical channel nearest the other point, and to that point.
proc nearest {values target} {
    set best ""
    foreach value $values {
        if {$best eq "" || abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

proc channel_path {from to} {
    global slice_boxes
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set x_edges {}
    set y_edges {}
    foreach box $slice_boxes {
        lappend x_edges [lindex $box 0] [lindex $box 2]
        lappend y_edges [lindex $box 1] [lindex $box 3]
    }
    # Gaps between the slice columns and between the rows, the core's margins
    # included; a gap that some slice spans is no channel.
    set columns {}
    set edges [lsort -real -unique [concat [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] $x_edges]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set centre [expr {($left + $right) / 2.0}]
        set free [expr {$right - $left > 2.0}]
        foreach box $slice_boxes {
            if {$centre > [lindex $box 0] && $centre < [lindex $box 2]} {
                set free 0
            }
        }
        if {$free} {
            lappend columns $centre
        }
    }
    set rows {}
    set edges [lsort -real -unique [concat [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $y_edges]]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set centre [expr {($low + $high) / 2.0}]
        set free [expr {$high - $low > 2.0}]
        foreach box $slice_boxes {
            if {$centre > [lindex $box 1] && $centre < [lindex $box 3]} {
                set free 0
            }
        }
        if {$free} {
            lappend rows $centre
        }
    }
    lassign $from fx fy
    lassign $to tx ty
    set first_x [nearest $columns $fx]
    set last_x [nearest $columns $tx]
    set row_y [nearest $rows [expr {($fy + $ty) / 2.0}]]
    return [list $from [list $first_x $fy] [list $first_x $row_y] [list $last_x $row_y] [list $last_x $ty] $to]
}

