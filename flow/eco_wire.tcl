source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/slew.tcl

# A routed round on the top after eco_slew, before eco_vt: slew read on the wires as
# routed. eco_slew chooses its repeaters on the parasitics of the round before and
# then routes every signal wire again from the guides, and that route can move a
# net's slew far from what the round read: on the eighth pass's third build the
# wire from wire11155 to the output buffer of scan_out[33], 204 um across the
# north-west corner with the same wire capacitance (31.0 and 31.7 fF), read 234 ps at
# SS on eco_trim's parasitics and 344 ps after eco_slew's route (sign-off: 0.3438 ns
# against the 0.32 ns limit, the only pin over). This round reads slew on the
# extracted parasitics of eco_slew's route, takes each net whose worst load is over
# the limit, and gives it a larger driver or else repeaters; every signal wire is then
# routed again from the guides. eco_vt follows, and retimes on this round's
# parasitics. Ahead of the route, the functional input ports' delay cells are also
# stepped slower where hold, as flat timing reads it, is under a floor (PORT SINKS
# below).
set stage eco_wire
set input $::env(WIRE_INPUT)
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_spef $out_dir/$input.spef
# The port budgets' reference registers are chosen again on the extracted
# parasitics, as in eco_vt, so that the slack reported is the one that eco_vt reads.
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing ${stage}_before

# CLOCK LEAVES
# eco_vt gives a clock leaf whose worst sink reads over 55 ps at SS the SLVT flavour
# of its size, for the clock slew limit at TT; that moves its flops' clock earlier.
# On the ninth pass the strip's leaf strip_clock_tree_1_1_0_0_1_buffer took it in
# eco_vt after this round's route, and the descriptor edge register of tap_desc[592]
# went from +2.9 to -1.8 ps of setup at SS, with every cell of its port path SLVT
# already. The same leaves are swapped here, ahead of the port paths' trim below, so
# that the trim reads the clock that the block keeps; eco_vt still swaps any leaf that
# the route takes over.
set leaf_slew_limit 55.0                ;# ps, slow corner, as in eco_vt

# FAR SINKS
# A leaf's slew can come from sinks that the tree builder clustered with others far
# away. On the ninth pass the TAP's leaf tap_clk_tree_1_0_1_0_buffer, a BUFx16f SLVT
# at (247.7, 121.1) um, drove five TAP flops within 23 um and dr_shift_q[36] 87 um
# east, 9 um from its sibling leaf tap_clk_tree_1_0_1_1_buffer: that sink read 58.4 ps
# at TT in sign-off on one build and 61.6 ps on a clean build, against the 60 ps limit.
# On the eleventh pass the strip's leaf strip_clock_tree_1_0_0_0_1_buffer (BUFx16f
# SLVT at (223.2, 4.7) um) drove 22 descriptor edge and fanout registers 27 to 33 um
# west, 4 to 9 um from its sibling strip_clock_tree_1_0_0_0_0_buffer, and 15 of them
# read up to 64.3 ps at TT in sign-off. No size or flavour of a leaf removes a wire's
# delay. Such a sink (over the limit here, and more than twice as far from its own leaf
# as from a sibling leaf under the same parent, by 15 um at least) moves to the sibling,
# which keeps its clock path above the leaves. The moves are made once the incremental
# global route has begun, below; the leaf swap that follows reads the leaf without the
# sinks that leave it. On that build the strip's far sinks arrived 3 ps earlier at SS
# and 8 ps later at FF than the sibling's own sinks, so the move widens their port
# window at both corners; the port trim below reads the moved pins at the sibling's
# output until the route, and eco_vt retimes them on this round's parasitics.
set far_sink_clocks {tck core_clk}
set far_sink_ratio 2.0
set far_sink_gain 15.0                  ;# um
set far_sinks {}
set leaving {}
foreach inst [$block getInsts] {
    if {![regexp {_tree(_[01])*_buffer$} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[worst_load_slew $net] <= $leaf_slew_limit} {
        continue
    }
    set parent [[$inst findITerm A] getNet]
    set siblings {}
    foreach iterm [$parent getITerms] {
        set other [$iterm getInst]
        if {[$iterm isInputSignal] && $other ne $inst && [regexp {_tree(_[01])*_buffer$} [$other getName]]} {
            lappend siblings $other
        }
    }
    lassign [iterm_centre [$inst findITerm Y]] leaf_x leaf_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [get_property [sta_pin $iterm] slew_max] <= $leaf_slew_limit} {
            continue
        }
        set sink_clocks [lmap clock [get_property [sta_pin $iterm] clocks] {get_name $clock}]
        set other_clocks [lmap clock $sink_clocks {
            if {$clock in $far_sink_clocks} continue
            set clock
        }]
        if {[llength $sink_clocks] == 0 || [llength $other_clocks] > 0} {
            continue
        }
        lassign [iterm_centre $iterm] x y
        set own [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        set nearest NULL
        set nearest_distance 1e9
        foreach sibling $siblings {
            lassign [iterm_centre [$sibling findITerm Y]] sibling_x sibling_y
            set distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
            if {$distance < $nearest_distance} {
                set nearest $sibling
                set nearest_distance $distance
            }
        }
        if {$nearest ne "NULL" && $own > $far_sink_ratio * $nearest_distance
            && $own - $nearest_distance >= $far_sink_gain} {
            lappend far_sinks [list $iterm [[$nearest findITerm Y] getNet]]
            dict set leaving [$iterm getId] 1
            append_report repair.txt [format "%s: clock sink %s/%s (%.1f ps at SS) from %s (%.1f um) to %s (%.1f um)" \
                $stage [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [get_property [sta_pin $iterm] slew_max] [$inst getName] $own [$nearest getName] $nearest_distance]
        }
    }
}
proc staying_slew {net leaving} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $leaving [$iterm getId]]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

set swapped_leaves 0
foreach inst [$block getInsts] {
    if {![regexp {_tree(_[01])*_buffer$} [$inst getName]]
        || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]
        || [staying_slew [[$inst findITerm Y] getNet] $leaving] <= $leaf_slew_limit} {
        continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [string map {\\ ""} [$inst getName]] ${stem}SL
    $inst setDoNotTouch $held
    incr swapped_leaves
}
append_report repair.txt "$stage: $swapped_leaves clock leaves made SLVT for slew"
read_spef $out_dir/$input.spef
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing ${stage}_leaves

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    }
}

# The limit itself, so that the round changes as little as it can. A first version
# took every net over 90% (6 nets, 13 repeaters at 60 um): the changed nets' route
# left 77 violations, and a route of every wire from the guides stopped improving at
# 80, shorts of the new repeaters' nets in the south and west margins and a column
# channel, where the slices leave 7 to 10 um. So the round takes only the nets over
# the limit, tries a larger driver first, and otherwise places repeaters 100 um
# apart, each at the emptiest place near its share of the path.
set slew_threshold 320.0                ;# ps, slow corner
set repeater_spacing 100.0              ;# um of routed path

# Cell area in bins of 5 um, for the emptiest place near a repeater's share of the path.
set bin 5.0
array set bin_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {int([$box xMin] / $dbu / $bin)}],[expr {int([$box yMin] / $dbu / $bin)}]"
    set area [expr {[$box getDX] * [$box getDY] / double($dbu) / $dbu}]
    if {[info exists bin_area($key)]} {
        set bin_area($key) [expr {$bin_area($key) + $area}]
    } else {
        set bin_area($key) $area
    }
}
proc crowding {point} {
    global bin bin_area
    lassign $point x y
    set bx [expr {int($x / $bin)}]
    set by [expr {int($y / $bin)}]
    set area 0.0
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {[info exists bin_area($key)]} {
                set area [expr {$area + $bin_area($key)}]
            }
        }
    }
    return $area
}
proc emptiest_places {points count} {
    set step [expr {[path_length $points] / ($count + 1)}]
    set places {}
    for {set index 1} {$index <= $count} {incr index} {
        set best {}
        set best_area 1e9
        for {set offset [expr {-$step / 4.0}]} {$offset <= $step / 4.0} {set offset [expr {$offset + 2.0}]} {
            set point [off_slice [path_point $points [expr {$index * $step + $offset}]]]
            if {[llength $point] == 0 || ![in_core $point]} {
                continue
            }
            set area [crowding $point]
            if {$area < $best_area} {
                set best_area $area
                set best $point
            }
        }
        lappend places $best
    }
    return $places
}

set slew_nets {}
set left {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    if {[worst_load_slew $net] > $slew_threshold} {
        if {[llength [$net getBTerms]] > 0 || [driver_of $net] eq "NULL"} {
            # A port's own wire: an output port's slew is its buffer's, and an input
            # port's net has no driver here. Listed, not changed.
            lappend left [format "%s (port net, %.0f ps)" [$net getName] [worst_load_slew $net]]
        } else {
            lappend slew_nets $net
        }
    }
}

set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

foreach move $far_sinks {
    lassign $move iterm to_net
    $iterm disconnect
    $iterm connect $to_net
}
append_report repair.txt "$stage: [llength $far_sinks] clock sinks moved to a sibling leaf"

# A leaf that takes sinks is sized for them, its drive in proportion to its sink count,
# one ladder step at a time. On the eleventh pass the strip's BUFx8 leaf that took 23
# sinks (44 to 67) kept its size, read 61.7 ps of clock slew at TT in sign-off, and
# clocked its own registers later at FF. The cells beside a grown leaf are left free
# in the legalization below, since a first trial with them locked stopped there
# (DPL-0033, a BUFx16f over a flop).
set taken {}
foreach move $far_sinks {
    dict incr taken [[lindex $move 1] getName]
}
set leaf_steps 0
set grown_leaves {}
foreach name [dict keys $taken] {
    set net [$block findNet $name]
    set leaf [[driver_of $net] getInst]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set master [[$leaf getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_} $master -> size]} {
        continue
    }
    set need [expr {$size * double($sinks) / ($sinks - [dict get $taken $name])}]
    set target $master
    while {[regexp {^BUFx([0-9]+)f?_} $target -> size] && $size < $need && [next_size $target] ne ""} {
        set target [next_size $target]
        incr leaf_steps
    }
    if {$target ne $master} {
        set held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        replace_cell [string map {\\ ""} [$leaf getName]] $target
        $leaf setDoNotTouch $held
        lappend grown_leaves $leaf
        append_report repair.txt "$stage: clock leaf [$leaf getName] from $master to $target for $sinks sinks"
    }
}
append_report repair.txt "$stage: $leaf_steps size steps on leaves that took sinks"

set resized 0
set repeaters 0
set detoured 0
foreach net $slew_nets {
    set name [$net getName]
    set before [worst_load_slew $net]
    set driver [driver_of $net]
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
    # A larger driver first: it changes two nets' pins and no route's topology. It is
    # kept where it takes the worst load under 95% of the limit on these parasitics,
    # and otherwise undone for repeaters. On the eighth pass two repeaters on
    # net11153 left 13 shorts on M6 in the spine that no route removed, while a
    # BUFx12f or BUFx16f in place of its BUFx3 read 297 or 294 ps against 355.
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    while {[worst_load_slew $net] > $slew_threshold * 0.9} {
        set step_before [worst_load_slew $net]
        set master [[$inst getMaster] getName]
        if {![upsize $inst]} {
            break
        }
        if {[worst_load_slew $net] >= $step_before} {
            replace_cell [string map {\\ ""} [$inst getName]] $master
            break
        }
        incr resized
    }
    if {[worst_load_slew $net] <= $slew_threshold * 0.95 || $length <= $repeater_spacing} {
        append_report repair.txt [format "%s: %s (%.0f um of route) %.0f ps, driver %s to %s, %.0f ps" \
            $stage $name $length $before $original [[$inst getMaster] getName] [worst_load_slew $net]]
        if {[worst_load_slew $net] > $slew_threshold} {
            lappend left [format "%s (%.0f um, %.0f ps after sizing)" $name $length [worst_load_slew $net]]
        }
        continue
    }
    if {[[$inst getMaster] getName] ne $original} {
        replace_cell [string map {\\ ""} [$inst getName]] $original
    }
    # Repeater places along the route's path, or down the nearest channel where the
    # path crosses a slice, as eco_slew places them but at the emptiest place within a
    # quarter step; the one nearest the loads first.
    set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
    set places [emptiest_places $points $count]
    if {[llength [lsearch -all -exact $places {}]] > 0} {
        set detour [channel_path $from [iterm_centre $far_load]]
        set detour_places [emptiest_places $detour [expr {int(ceil([path_length $detour] / $repeater_spacing)) - 1}]]
        if {[llength [lsearch -all -exact $detour_places {}]] == 0} {
            set places $detour_places
            set count [llength $places]
            incr detoured
        }
    }
    set placed 0
    set anchor $far_load
    foreach location [lreverse $places] {
        if {[llength $location] == 0} {
            continue
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_vt -net $name -load_pins $loads \
            -location $location -buffer_name wire_repeater_$repeaters -net_name wire_net_$repeaters
        set anchor [[[driver_of [$anchor getNet]] getInst] findITerm A]
        set loads [list [sta_pin $anchor]]
        incr repeaters
        incr placed
    }
    append_report repair.txt [format "%s: %s (%.0f um of route) %.0f ps, %d of %d repeaters placed" \
        $stage $name $length $before $placed $count]
    if {$placed < $count} {
        lappend left [format "%s (%.0f um, %d of %d repeaters placed off the slices)" $name $length $placed $count]
    }
}
append_report repair.txt [format "%s: %d nets over %.0f ps, %d size steps and %d repeaters (%d nets by a channel), %d nets left" \
    $stage [llength $slew_nets] $slew_threshold $resized $repeaters $detoured [llength $left]]
foreach line $left {
    append_report repair.txt "$stage: slew on net $line"
}

# PORT SINKS
# eco_vt steps only threshold voltage, so a port path whose cells are all of the
# slowest flavour already cannot gain hold there. On the eighth pass's T14 build the
# flat timing check read cfg_data[12] into time_value[12] at -0.24 ps at FF in func and
# -2.07 ps in shift (eco_vt's own flat reading of its sink, _29142_/A1, was -3.0 ps),
# with every cell on the path RVT but the port's input buffer, which drives other
# sinks too. Here, ahead of the route, each functional input's sink under
# port_hold_floor in any reading (func and shift, alone and flat, no credit back, at
# both corners) steps its delay cells slower through the ladder of eco_trim, while
# setup at SS, flat, keeps port_setup_margin; a sink with no such cell to step takes
# one ahead of its pin where setup has room. The floor leaves room for the route's
# change, which moved such sinks by up to 3 ps between eco_slew and eco_vt. Only
# sinks with port_setup_margin of setup are stepped: a first trial with the 14 ps of
# eco_slew's trim stepped 580 sinks with less than 30 ps, the descriptor edge
# registers above all, whose window between the two margins eco_trim and eco_slew
# have set already, whose flat hold passed in the check, and whose setup the route
# can move by up to 11 ps; the 60 sinks with more (the configuration paths, 140 ps
# and more) all reached the floor. A sink under the setup margin of eco_slew's trim
# (14 ps, flat) with hold over the floor steps faster in the same way, as eco_slew
# does, since the clock leaves above may have moved its capture clock.
source flow/lib/port_trim.tcl
set trim_ports {tap_valid* tap_desc* cfg_valid cfg_data* rpt_ready}
set shift_tsv $out_dir/reports/$stage.shift_hold.tsv
exec env VT_DB=$out_dir/$input.odb VT_SPEF=$out_dir/$input.spef VT_SHIFT_TSV=$shift_tsv VT_PORTS=$trim_ports \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_vt_shift.tcl \
    > $out_dir/logs/$stage.shift.log 2>@1
set shift_hold {}
set channel [open $shift_tsv]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] sink slow fast
    dict set shift_hold $sink [dict create slow $slow fast $fast]
}
close $channel
set shift_flat [dict get $shift_hold flat]
set func_flat [flat_offsets core_clk]
set flat_credit 0.0
set port_hold_floor 6.0                 ;# ps, fast and slow corners
set port_setup_margin 30.0              ;# ps, slow corner
set port_fast_margin 14.0               ;# ps, slow corner, as eco_slew's trim
set trim_hold_floor $port_hold_floor
set delay_ladder {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set vt_order {SL L R}
set shift_offset {}
set port_sinks 0
set stepped 0
set faster 0
set fast_short 0
set added 0
set short {}
foreach port [get_ports $trim_ports] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        set sink [get_full_name $pin]
        if {![dict exists $shift_hold $sink]} {
            error "$stage: no shift hold read for $sink"
        }
        foreach corner {slow fast} {
            dict set shift_offset $sink $corner \
                [expr {[corner_slack $pin min $corner] - [dict get $shift_hold $sink $corner]}]
        }
        incr port_sinks
        lassign [port_slacks $pin] setup hold
        if {$setup < $port_fast_margin && $hold > $port_hold_floor} {
            set trim_setup_margin $port_fast_margin
            set before $setup
            incr faster [trim_pin $pin faster]
            lassign [port_slacks $pin] setup hold
            append_report repair.txt [format "%s: port sink %s setup %.1f to %.1f ps, hold %.1f ps" \
                $stage $sink $before $setup $hold]
            if {$setup < $port_fast_margin} {
                incr fast_short
            }
            continue
        }
        if {$hold >= $port_hold_floor || $setup <= $port_setup_margin} {
            continue
        }
        set trim_setup_margin $port_setup_margin
        set before $hold
        incr stepped [trim_pin $pin slower]
        lassign [port_slacks $pin] setup hold
        if {$hold < $port_hold_floor && $setup > $port_setup_margin + 20.0} {
            # Named port_delay_N by insert_buffer's numbering, as the other port
            # delay cells, which the hold cell count takes in and later rounds keep.
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
                -location [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] \
                -buffer_name port_delay_ -net_name port_delay_wire_$added
            incr added
            incr stepped [trim_pin $pin slower]
            lassign [port_slacks $pin] setup hold
        }
        append_report repair.txt [format "%s: port sink %s hold %.1f to %.1f ps, setup %.1f ps" \
            $stage $sink $before $hold $setup]
        if {$hold < $port_hold_floor} {
            lappend short $sink
        }
    }
}
append_report repair.txt [format "%s: %d port sinks, %d delay cell steps slower, %d delay cells added, %d left under %.0f ps of hold; %d steps faster, %d left under %.0f ps of setup" \
    $stage $port_sinks $stepped $added [llength $short] $port_hold_floor $faster $fast_short $port_fast_margin]

# DETOURS
# Logic gates that take a path short of setup out of its way and back move into the
# box of the path's entry and exit (flow/lib/detour.tcl), ahead of the legalization
# below, which leaves them free since their location changed.
source flow/lib/detour.tcl
set detour_setup_margin 0.0             ;# ps, slow corner
set detour_gain 40.0                    ;# um of wire
foreach line [move_detours $stage] {
    append_report repair.txt $line
}

# PLACEMENT
# Every cell that the round did not add, resize or move is locked while the new ones are
# legalized, so that no other cell moves and the guides of the nets left alone stay.
set free_boxes {}
foreach leaf $grown_leaves {
    set box [$leaf getBBox]
    lappend free_boxes [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - $dbu}] \
        [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + $dbu}]]
    if {[$leaf getPlacementStatus] ne "PLACED"} {
        $leaf setPlacementStatus PLACED
    }
}
proc near_grown_leaf {inst free_boxes} {
    set box [$inst getBBox]
    foreach area $free_boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set locked {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[near_grown_leaf $inst $free_boxes]} {
        continue
    }
    if {[dict exists $locations $inst_name]
        && [dict get $locations $inst_name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize {20 10}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect

# ROUTE
# Every signal wire from the guides, as eco_slew routes, which are unchanged for the
# nets that the round left alone. Routing only the changed nets was tried on the
# eighth pass and never came out clean: with 13 repeaters on 6 nets, 77 violations;
# with net11153's driver made a BUFx16f in place, 11 to 47 shorts of that net at 4 um
# steps along one track of M6 (under slice 1's edge) or M4 (with the driver moved
# into the spine), after every net named in them had lost its wires too, four routes
# each, and a pin without access point (DRT-1231) on a scan enable net at every
# first route.
foreach report [glob -nocomplain $out_dir/reports/${stage}_drc.rpt*] {
    file delete $report
}
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved"
route_from_guides $stage
set channel [open $out_dir/reports/route.txt]
set route_lines [split [string trim [read $channel]] \n]
close $channel
if {![regexp "^$stage detailed route: 0 violations" [lindex $route_lines end]]} {
    error "$stage: [lindex $route_lines end]"
}
write_db $out_dir/$stage.odb.tmp

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
read_spef $out_dir/$stage.spef
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing $stage
report_hold_buffers $stage
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow
set slew_log [utl::redirectStringEnd]
append_report repair.txt "$stage: [regexp -all -line {VIOLATED} $slew_log] pins over the slew limit at slow after the route"
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
