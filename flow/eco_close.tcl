source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# A last round in func on the routed database, with the parasitics of its own
# extraction. The clock leaves and the slow signal drivers are resized first, where
# the extracted wires stay valid, then the early leaves of the top's own trees take
# delay stages, and setup and hold repair follow.
set stage eco_close
read_db $out_dir/eco_setup.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.before.spef
read_spef $out_dir/$stage.before.spef

# The port budgets count from the register nearest the flops' mean arrival, which the
# constraints pick when they are read. Read before the extraction, they took a
# register 19 ps earlier at the slow corner than sign-off's (529.7 against 548.9 ps),
# and the west inputs' setup read 19 ps better than at sign-off. They are read again
# on the extracted wires.
read_constraints
report_stage_timing ${stage}_before
report_tree ${stage}_before

# Every edit below, from the first resize on, is made inside one incremental global
# route, so that each added, resized or moved cell's nets get new guides and the rest
# keep theirs for the detailed route.
set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

# CLOCK LEAVES
# The leaves of the trees that the clock script builds (strip, flag, spine and the
# test access port) are sized for the slew that extraction gives. A leaf of the test
# access port spans up to 80 um of the spine, and three of them reached 84 to 99 ps
# at the slow corner and 86.5 ps at the typical one, against the 60 ps limit there.
# The size that takes a leaf under 55 ps at the slow corner, about 47 ps at the
# typical one, is found on the extracted wires, which a resize leaves in place.
set leaf_slew_limit 55.0                ;# ps, slow corner
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {_tree(_[01])*_buffer$} [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves $inst
            break
        }
    }
}
set resized 0
set moved_leaves {}
foreach leaf $leaves {
    set output [[$leaf findITerm Y] getNet]
    while {[worst_load_slew $output] > $leaf_slew_limit && [upsize $leaf]} {
        incr resized
        lappend moved_leaves $leaf
    }
}
# The tree's buffers stand FIRM, which the legalizer does not move, so a resized leaf
# is let move until the legalization below.
foreach leaf [lsort -unique $moved_leaves] {
    $leaf setPlacementStatus PLACED
}
append_report repair.txt "$stage: [llength $leaves] clock leaves, $resized size steps for slew"

# CLOCK BALANCE
# Once routed, the strip's tree spread over 71 ps at the slow corner, its west half
# early, since the halving by count gave the east half the longer wires, and the
# strip's flops came out up to 47 ps ahead of the port registers' mean. A leaf whose
# sinks lag the target by more than three quarters of a stage at one corner, and lead
# by less than that at the other, takes delay stages at its input. The target of the
# core clock's leaves is the mean arrival of the top's flops, and the test access
# port's leaves are balanced against their own mean.
set stage_delay(max) 26.0               ;# ps, a BUFx4 stage at the slow corner
set stage_delay(min) 14.0               ;# ps, at the fast corner

proc leaf_sinks {leaf} {
    set pins {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

proc needs_stage {lags} {
    expr {[tcl::mathop::+ {*}$lags] / 2.0 > 0.5
        || ([tcl::mathfunc::max {*}$lags] > 0.75 && [tcl::mathfunc::min {*}$lags] > -0.75)}
}

proc balance_leaves {leaves flops name} {
    global stage_delay primary_vt stage
    set target(max) [mean_arrival $flops max]
    set target(min) [mean_arrival $flops min]
    set plan {}
    foreach leaf $leaves {
        set sinks [leaf_sinks $leaf]
        set lags {}
        foreach side {max min} {
            lappend lags [expr {($target($side) - [mean_arrival $sinks $side]) / $stage_delay($side)}]
        }
        set stages 0
        while {[needs_stage [lmap lag $lags {expr {$lag - $stages}}]] && $stages < 4} {
            incr stages
        }
        if {$stages > 0} {
            lappend plan $leaf $stages
        }
    }
    set count 0
    foreach {leaf stages} $plan {
        set head [$leaf findITerm A]
        for {set index 0} {$index < $stages} {incr index} {
            set buffer_name ${name}_leaf_delay_${count}
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -net [[$head getNet] getName] \
                -load_pins [sta_pin $head] -location [iterm_centre $head] -buffer_name $buffer_name \
                -net_name $buffer_name
            set head [[[driver_of [$head getNet]] getInst] findITerm A]
            incr count
        }
    }
    append_report clock.txt [format "%s: %s leaves against %.1f / %.1f ps, %d delay stages on %d leaves" \
        $stage $name $target(max) $target(min) $count [expr {[llength $plan] / 2}]]
}

set core_leaves {}
set tap_leaves {}
foreach leaf $leaves {
    if {[string match tap_* [$leaf getName]]} {
        lappend tap_leaves $leaf
    } else {
        lappend core_leaves $leaf
    }
}
balance_leaves $core_leaves [flop_clock_pins [get_clocks core_clk]] core
balance_leaves $tap_leaves [flop_clock_pins [get_clocks tck]] tap

# The delay stages move the flops' mean arrival, and with it the register that the
# port budgets count from, by about 12 ps at the slow corner. Setup repair on the
# budgets of before took the descriptor ports to -13.6 ps in this round's own report
# and to -31.6 ps at sign-off, so the constraints are read again here.
read_constraints

# SIGNAL SLEW
# The strip's descriptor registers reach the slices' pins in the spine over about
# 105 um of M7 across the south row, where no buffer can stand, and repair had left
# BUFx2 cells driving those wires, up to 566 ps at the far pin. The driver of each
# pin over 85% of the limit is sized up until it passes, and an input port that
# drives such a wire gets a buffer beside it. A port net over a slice, kept from
# repair since stitch, is freed for that buffer, which leaves the port a short wire.
set slew_limit [expr {0.85 * 320.0}]    ;# ps

set resized 0
set port_buffers 0
set left {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    if {[worst_load_slew $net] <= $slew_limit} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] == 1} {
            set loads {}
            foreach iterm [$net getITerms] {
                lappend loads [sta_pin $iterm]
            }
            set location [free_location [bterm_centre [lindex [$net getBTerms] 0]]]
            $net setDoNotTouch 0
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$primary_vt -net [$net getName] \
                -load_pins $loads -location $location -buffer_name slew_port_buffer_$port_buffers \
                -net_name slew_port_net_$port_buffers
            incr port_buffers
        }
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

# A net left over after its driver reached the largest size is a single wire of 105
# to 124 um, mostly vertical in a channel between slices, whose far end stayed at 320
# to 490 ps at sign-off behind a BUFx16f: the wire itself sets the slew. It takes a
# repeater halfway between the driver and its farthest load, moved out of any slice.
set repeaters 0
foreach name $left {
    set net [$block findNet $name]
    set driver [driver_of $net]
    lassign [iterm_centre $driver] x0 y0
    set loads {}
    set far_x $x0
    set far_y $y0
    set far 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads [sta_pin $iterm]
        lassign [iterm_centre $iterm] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $far} {
            set far $distance
            set far_x $x
            set far_y $y
        }
    }
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set location [free_location [list [expr {($x0 + $far_x) / 2.0}] [expr {($y0 + $far_y) / 2.0}]]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_vt -net [$net getName] -load_pins $loads \
        -location $location -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
    incr repeaters
}
append_report repair.txt "$stage: $resized size steps, $port_buffers port buffers and $repeaters repeaters for slew, [llength $left] nets left over after sizing"

# PORT DELAY CELLS ON SETUP MISSES
# The descriptor ports' delay cells were sized for hold after the tree. Once the
# strip's early leaves took delay stages, eleven edge registers missed setup at the
# slow corner by up to 31.5 ps while holding 31 to 47 ps of hold slack at the fast
# corner (final database of this pass before this step). An HB4xp67 on such a path
# becomes an SLVT BUFx2, about 60 ps less at the slow corner and 15 ps less at the
# fast one, wherever the path keeps 15 ps of hold slack after the swap.
set trim_setup_margin 5.0               ;# ps, slow corner
set trim_hold_floor 15.0                ;# ps, fast corner
set trimmed 0
foreach pin [all_registers -data_pins] {
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup >= $trim_setup_margin} {
        continue
    }
    foreach inst [chain_insts $pin] {
        set master [[$inst getMaster] getName]
        if {![string match HB4xp67_* $master]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $name BUFx2_ASAP7_75t_SL
        if {[get_property $pin slack_min] < $trim_hold_floor} {
            replace_cell $name $master
        } else {
            incr trimmed
        }
        $inst setDoNotTouch $held
        if {[get_property $pin slack_max] >= $trim_setup_margin} {
            break
        }
    }
}
append_report repair.txt "$stage: $trimmed port delay cells made BUFx2 on setup misses"

# SETUP
# Hold buffers on paths that miss setup are left to the timing repair: taking them out
# with remove_buffers inside the incremental route stopped the stage (GRT-0703, no
# route segment at a pin), as buffer removal in repair_timing does on this top.

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal

# HOLD
# scan_en is left free, so that the chains' shift paths on the resized and delayed
# leaves get hold repair too. The margin covers the gap between this round's view and sign-off's on the slices'
# record outputs into the merge: -2.3 ps here against -5.7 ps at sign-off at the fast
# corner on the same final database.
unset_case_analysis [get_ports scan_en]
repair_hold_within 5.0 0.078
set_case_analysis 0 [get_ports scan_en]
legalize {20 10}
foreach leaf [lsort -unique $moved_leaves] {
    $leaf setPlacementStatus FIRM
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved after the clock and slew steps"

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
