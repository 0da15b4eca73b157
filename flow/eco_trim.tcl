source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# A routed round after eco_last, on its extracted parasitics, which are exact for
# every net, for three misses that the rounds before leave at sign-off or in the flat
# timing check:
# - Setup at the slow corner on the descriptor edge registers (-26.4 ps on 13 of
#   them at the sixth pass), whose input paths carry the port delay cells that hold
#   asked for at the clock round. Their hold at the fast corner has 20 to 35 ps to
#   spare in both modes, so the delay cells on those paths step down to faster cells,
#   and on paths short of hold in shift (-1.7 ps on 7 D pins, with 55 ps of setup)
#   they step up.
# - Hold of the paths from the slices' outputs read flat (see below).
# - Slew at the slow corner (39 pins): wires of 105 to 195 um, routed on M2 and M3
#   through the channels and along the edges, driven by buffers that eco_last's
#   repair_design placed on nets it saw without parasitics, or by repeaters that
#   were placed on the straight line and moved off the slices. Here each net over the
#   threshold takes a larger driver where the wire is short enough, and otherwise
#   repeaters along the path of its global route.
# One route follows, and eco_vt then changes threshold voltages on these wires.
set stage eco_trim
set input $::env(TRIM_INPUT)
set db_file $out_dir/$input.odb
set spef_file $out_dir/$input.spef

# Ports whose paths the trim reads: the functional inputs, timed from outside the
# block against the flops' mean arrival.
set trim_ports {tap_valid* tap_desc* cfg_valid cfg_data* rpt_ready}

# SHIFT HOLD AT THE PORT SINKS
# Read in a session of its own, since one session holds one mode's constraints.
set shift_tsv $out_dir/reports/$stage.shift_hold.tsv
file mkdir $out_dir/reports
exec env TRIM_DB=$db_file TRIM_SPEF=$spef_file TRIM_SHIFT_TSV=$shift_tsv TRIM_PORTS=$trim_ports \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_trim_shift.tcl \
    > $out_dir/logs/$stage.shift.log 2>@1
set shift_hold {}
set channel [open $shift_tsv]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name slow fast
    dict set shift_hold $name [dict create slow $slow fast $fast]
}
close $channel
set shift_flat [dict get $shift_hold flat]

read_db $db_file
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_spef $spef_file

# Port nets over the slices, kept from repair since stitch, are free from here on.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]] > 0} {
        $net setDoNotTouch 0
    }
}
read_constraints
report_stage_timing ${stage}_before
set func_flat [flat_offsets core_clk]
append_report repair.txt [format "%s: flat reference offsets %.1f / %.1f ps in func, %.1f / %.1f ps in shift (slow / fast)" \
    $stage [dict get $func_flat slow] [dict get $func_flat fast] [dict get $shift_flat slow] [dict get $shift_flat fast]]

set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

# PORT PATHS
# Margins over the gap between this session's delay calculation and sign-off's (3.4
# ps on the routed top), and over what the route and eco_vt's clock leaf swaps move
# (about 3 ps on these registers at the sixth pass).
set trim_setup_margin 10.0              ;# ps, slow corner
set trim_hold_floor 6.0                 ;# ps, fast corner, func and shift

# Cells of a delay chain from the fastest to the slowest. Steps within the ladder
# change size and are routed again below; steps in threshold voltage keep the layout.
set delay_ladder {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set vt_order {SL L R}

# Each pin's hold in shift moves with its hold in func, by the offset read at the
# start at each corner: the paths differ only in their reference arrival and clock
# source. The flat offsets move the reference to the mean over the slices' registers
# too, as the flat timing check reads it, in func against core_clk and in shift
# against group 0's clock. Setup is read at the slow corner, alone and flat, and hold
# at both corners, in both modes, alone and flat. The flat offset counts to the mean,
# while the check's reference is the register nearest the mean at both corners; on
# the sixth pass that register sat 3.9 ps (func, fast corner), 5.0 ps (shift, slow)
# and 0.5 ps (shift, fast) later than the offset here, so the flat terms are read
# with flat_credit back.
set flat_credit 4.0                     ;# ps
set shift_offset {}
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

set sinks {}
foreach port [get_ports $trim_ports] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        set name [get_full_name $pin]
        if {![dict exists $shift_hold $name]} {
            error "$stage: no shift hold read for $name"
        }
        foreach corner {slow fast} {
            dict set shift_offset $name $corner \
                [expr {[corner_slack $pin min $corner] - [dict get $shift_hold $name $corner]}]
        }
        lappend sinks $pin
    }
}
set trimmed {faster 0 slower 0}
set added 0
set short {}
foreach pin $sinks {
    lassign [port_slacks $pin] setup hold
    set aim ""
    if {$setup < $trim_setup_margin && $hold > $trim_hold_floor} {
        set aim faster
    } elseif {$hold < $trim_hold_floor && $setup > $trim_setup_margin} {
        set aim slower
    }
    if {$aim ne ""} {
        dict incr trimmed $aim [trim_pin $pin $aim]
    }
    # A path short of hold with no delay cell to step takes one ahead of the pin,
    # where setup has room for it, and steps it.
    lassign [port_slacks $pin] setup hold
    if {$aim eq "slower" && $hold < $trim_hold_floor && $setup > $trim_setup_margin + 20.0} {
        # Named port_delay_N by insert_buffer's numbering, as the other port delay
        # cells, which the hold cell count takes in and later rounds keep.
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
            -location [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] \
            -buffer_name port_delay_ -net_name port_delay_trim_$added
        incr added
        dict incr trimmed slower [trim_pin $pin slower]
    }
    lassign [port_slacks $pin] setup hold
    if {$setup < $trim_setup_margin || $hold < $trim_hold_floor} {
        lappend short [format "%s setup %.1f ps, hold %.1f ps" [get_full_name $pin] $setup $hold]
    }
}
append_report repair.txt [format "%s: %d port sinks, %d chain cells made faster and %d slower, %d delay cells added, %d left short of a margin" \
    $stage [llength $sinks] [dict get $trimmed faster] [dict get $trimmed slower] $added [llength $short]]
foreach line $short {
    append_report repair.txt "$stage: port sink $line"
}

# HOLD FROM THE SLICES' OUTPUTS
# The slice's timing model gives its outputs' earliest arrival 5.5 to 9.1 ps later
# than its layout does at FF (the views read back on the sixth pass), and the flat
# timing check read the paths from the slices' record outputs into the merge's FIFOs
# 4.3 ps worse than sign-off of the top alone. Paths that start at a slice's output
# are repaired for hold here to a margin that covers that and the gap between this
# session's reading of hold at FF and sign-off's (3 ps); every other endpoint under
# the margin is held out of this repair in the session. (10 ps on a trial left 405
# endpoints short after repair, whose delay cells would have taken the hold cells
# over 8% of the cell area.)
set block_hold_margin 8.0               ;# ps, fast corner
set held_out {}
set from_blocks 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $block_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set startpoint [get_property $path_end startpoint]
    set from_block 0
    if {![get_property $startpoint is_port]} {
        set from_block [[[sta::sta_to_db_inst [get_cells -of_objects $startpoint]] getMaster] isBlock]
    }
    if {$from_block} {
        incr from_blocks
    } else {
        lappend held_out [get_property $path_end endpoint]
    }
}
foreach endpoint $held_out {
    set_false_path -hold -to $endpoint
}
set hold_cells_before [llength [$block getInsts]]
repair_hold_within $block_hold_margin 0.078
foreach endpoint $held_out {
    sta::unset_path_exceptions -hold -to $endpoint
}
# Repair leaves some of them short, where a slice's output fans out to a FIFO's four
# entries through one AO21 each (2.6 ps at FF on a trial). Each such endpoint with
# setup to spare takes a delay cell ahead of its pin, stepped up the ladder until its
# hold reaches the margin while setup at SS keeps block_setup_reserve, as long as the
# hold cells stay under pad_budget of the cell area (the pads, SLVT BUFx2 of 0.073
# um2, are counted as they go in, since the names that they get count from then).
set block_setup_reserve 30.0            ;# ps, slow corner
set short_endpoints {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $block_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set startpoint [get_property $path_end startpoint]
    if {![get_property $startpoint is_port]
        && [[[sta::sta_to_db_inst [get_cells -of_objects $startpoint]] getMaster] isBlock]} {
        lappend short_endpoints [get_property $path_end endpoint]
    }
}
set padded 0
set pad_budget 0.079                    ;# share of the cell area in hold cells
lassign [hold_buffer_area] cell_area hold_area
foreach endpoint $short_endpoints {
    if {[get_property $endpoint is_port] || [corner_slack $endpoint max slow] < $block_setup_reserve + 25.0} {
        continue
    }
    if {$hold_area + $padded * 0.073 > $pad_budget * ($cell_area + $padded * 0.073)} {
        break
    }
    set cell_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    # Named hold_N by insert_buffer's numbering, which the hold cell count takes in.
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $endpoint -location [inst_centre $cell_inst] \
        -buffer_name hold_ -net_name hold_block_$padded
    incr padded
    regexp {([^/]+)$} [get_full_name $endpoint] -> pin_name
    set delay [[driver_of [[$cell_inst findITerm $pin_name] getNet]] getInst]
    foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        if {[corner_slack $endpoint min fast] >= $block_hold_margin} {
            break
        }
        set before [[$delay getMaster] getName]
        replace_cell [string map {\\ ""} [$delay getName]] ${size}_ASAP7_75t_SL
        if {[corner_slack $endpoint max slow] < $block_setup_reserve} {
            replace_cell [string map {\\ ""} [$delay getName]] $before
            break
        }
    }
}
append_report repair.txt [format "%s: %d endpoints from the slices under %.0f ps of hold at fast, %d cells added for them (%d delay cells at pins), %d other endpoints held out" \
    $stage $from_blocks $block_hold_margin [expr {[llength [$block getInsts]] - $hold_cells_before}] $padded [llength $held_out]]

# SIGNAL SLEW
# A net whose far load reads over 90% of the limit on the extracted wires is taken
# here. Where the path of its global route is shorter than repeater_spacing, the
# driver steps up in size while that lowers the slew, with the wire unchanged. A
# longer net takes repeaters at equal steps along that path, where no slice lies: the
# router keeps these nets to M2 and M3 in the channels and along the edges, where
# 123 um behind a BUFx16f read 370 ps.
set slew_threshold [expr {0.9 * 320.0}] ;# ps
set repeater_spacing 60.0               ;# um of routed path

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    }
}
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

set slew_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [worst_load_slew $net] <= $slew_threshold} {
        continue
    }
    lappend slew_nets $net
}
set resized 0
set repeaters 0
set detoured 0
set left {}
foreach net $slew_nets {
    set name [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        lappend left "$name (port net)"
        continue
    }
    set from [iterm_centre $driver]
    set loads {}
    set far_load NULL
    set far 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads [sta_pin $iterm]
        lassign [iterm_centre $iterm] x y
        set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
        if {$distance >= $far} {
            set far $distance
            set far_load $iterm
        }
    }
    set points [guide_path $net $from [iterm_centre $far_load]]
    if {[llength $points] == 0} {
        set points [list $from [iterm_centre $far_load]]
    }
    set length [path_length $points]
    if {$length <= $repeater_spacing} {
        set inst [$driver getInst]
        while {[worst_load_slew $net] > $slew_threshold} {
            set before [worst_load_slew $net]
            set master [[$inst getMaster] getName]
            if {![upsize $inst]} {
                break
            }
            if {[worst_load_slew $net] >= $before} {
                replace_cell [string map {\\ ""} [$inst getName]] $master
                break
            }
            incr resized
        }
        if {[worst_load_slew $net] > $slew_threshold} {
            lappend left [format "%s (%.0f um, %.0f ps after sizing)" $name $length [worst_load_slew $net]]
        }
        continue
    }
    # Repeater places along the route's path; where some of them would stand over a
    # slice (the route runs over one on an upper layer, or along the die's edge
    # where the slices reach the core's), along the path down the channel nearest the
    # driver and across to the load instead.
    set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
    set places [repeater_places $points $count]
    if {[llength [lsearch -all -exact $places {}]] > 0} {
        set detour [channel_path $from [iterm_centre $far_load]]
        set detour_places [repeater_places $detour [expr {int(ceil([path_length $detour] / $repeater_spacing)) - 1}]]
        if {[llength [lsearch -all -exact $detour_places {}]] == 0} {
            set places $detour_places
            set count [llength $places]
            incr detoured
        }
    }
    # The repeater nearest the loads goes in first, and each next one drives the one
    # before it.
    set placed 0
    set anchor $far_load
    foreach location [lreverse $places] {
        if {[llength $location] == 0} {
            continue
        }
        # insert_buffer appends a number to the name it is given, so the new buffer
        # is found as the driver of the load that it took.
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_vt -net $name -load_pins $loads \
            -location $location -buffer_name trim_repeater_$repeaters -net_name trim_net_$repeaters
        set anchor [[[driver_of [$anchor getNet]] getInst] findITerm A]
        set loads [list [sta_pin $anchor]]
        incr repeaters
        incr placed
    }
    if {$placed < $count} {
        lappend left [format "%s (%.0f um, %d of %d repeaters placed off the slices)" $name $length $placed $count]
    }
}
append_report repair.txt [format "%s: %d nets over %.0f ps, %d size steps and %d repeaters (%d nets by a channel), %d nets left" \
    $stage [llength $slew_nets] $slew_threshold $resized $repeaters $detoured [llength $left]]
foreach line $left {
    append_report repair.txt "$stage: slew on net $line"
}

legalize {20 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
# global_connect passes over cells held from resizing, so the port delay cells are
# let go for it and held again after.
foreach inst [$block getInsts] {
    if {[regexp {^port_delay_[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
global_connect
keep_port_delays
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved"

if {[info exists ::env(TRIM_STOP)]} {
    puts "$stage: stopped before the route"
    exit
}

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
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow
set slew_log [utl::redirectStringEnd]
append_report repair.txt "$stage: [regexp -all -line {VIOLATED} $slew_log] pins over the slew limit at slow after the route"
set short 0
foreach pin $sinks {
    lassign [port_slacks $pin] setup hold
    if {$setup < 0 || $hold < 0} {
        incr short
    }
}
append_report repair.txt "$stage: $short port sinks miss setup or hold (shift offset as read before) after the route"
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
