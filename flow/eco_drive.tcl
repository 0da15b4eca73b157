source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/vt.tcl

# The top's last round on the routed database, read as sign-off reads it: the
# parasitics for each corner (read_spef -corner). The earlier rounds read them once,
# which annotates the slow corner only, so their fast-corner figures carry no wire.
# On the twelfth pass's main build (T20) sign-off read a scan enable net's far
# loads at 324.2 ps at FF against 320 ps (the SE pins of SDFHx1 LVT take 1.20 fF there
# and 1.05 at SS), which eco_vt had read at 298.7 ps, and one wire at 345.1 ps at SS,
# 160 um from its BUFx3 to a single inverter, which eco_wire's route had taken on M5
# where the route before had M7. The round mends slew, then hold in shift and in func,
# and routes only the nets whose pins changed.
set stage eco_drive
set input $::env(DRIVE_INPUT)
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc read_corner_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_corner_parasitics $out_dir/$input.spef
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing ${stage}_before

# Margins as eco_vt's for setup. The hold margin is small, since this round reads the
# parasitics as sign-off does. The slew target allows for the route of every wire
# below: on T28 it took the far pins of net4226 and net4229 (BUFx2 drivers, 150 um of
# wire to the fail-bit OR gates) from 317.0 and 313.1 ps here to 323.1 and 320.2 ps in
# sign-off, 6.1 and 7.1 ps more. The size step that such a reading asks for left 85
# violations on the fourteenth pass only because the round then routed the changed
# nets alone.
set slew_limit 320.0                    ;# ps, both corners
set slew_target [expr {$slew_limit - 10.0}]
set vt_setup_margin 4.0                 ;# ps, slow corner, func
set shift_setup_margin 50.0             ;# ps, slow corner, shift
set hold_floor 2.0                      ;# ps, both corners, func and shift

set locations [cell_snapshot]
set resized {}
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

# SLEW
# A net over the target steps its driver to SLVT, then its loads one flavour slower
# where that lowers their pin capacitance and setup through them keeps the margin,
# and last its driver up the size ladder in place while each step helps. Only the size
# steps change a layout.
set slew_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {[worst_load_slew $net] > $slew_target && [driver_of $net] ne "NULL"} {
        lappend slew_nets $net
    }
}
set left {}
foreach net $slew_nets {
    set before [worst_load_slew $net]
    set driver [[driver_of $net] getInst]
    set original [[$driver getMaster] getName]
    set steps {}
    if {[swappable $driver]} {
        lassign [vt_of $original] stem vt
        if {$vt ne "SL"} {
            swap_vt $driver SL
            lappend steps "driver SLVT"
        }
    }
    if {[worst_load_slew $net] > $slew_target} {
        set slowed 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [worst_load_slew $net] <= $slew_target} {
                continue
            }
            set inst [$iterm getInst]
            if {![swappable $inst 1]} {
                continue
            }
            lassign [vt_of [[$inst getMaster] getName]] stem vt
            set index [lsearch -exact $vt_order $vt]
            if {$index == 0} {
                continue
            }
            set slew_before [worst_load_slew $net]
            set setup_before [through_slack $inst max]
            swap_vt $inst [lindex $vt_order [expr {$index - 1}]]
            set keep [expr {[worst_load_slew $net] < $slew_before
                && ([through_slack $inst max] >= $vt_setup_margin || [through_slack $inst max] >= $setup_before)}]
            if {$keep && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                lassign [flop_pin_slacks $inst] pin_setup pin_hold
                set keep [expr {$pin_setup >= $vt_setup_margin}]
            }
            if {$keep} {
                incr slowed
            } else {
                swap_vt $inst $vt
            }
        }
        if {$slowed > 0} {
            lappend steps "$slowed loads one flavour slower"
        }
    }
    while {[worst_load_slew $net] > $slew_target} {
        set step_before [worst_load_slew $net]
        set master [[$driver getMaster] getName]
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        set grown [upsize $driver]
        $driver setDoNotTouch $held
        if {!$grown} {
            break
        }
        if {[worst_load_slew $net] >= $step_before} {
            replace_cell [string map {\\ ""} [$driver getName]] $master
            break
        }
        lappend steps "driver [[$driver getMaster] getName]"
        if {[lsearch -exact $resized $driver] < 0} {
            lappend resized $driver
        }
    }
    append_report repair.txt [format "%s: %s %.1f to %.1f ps (%s), %s" $stage [$net getName] $before \
        [worst_load_slew $net] $original [expr {[llength $steps] ? [join $steps ", "] : "no step"}]]
    if {[worst_load_slew $net] > $slew_limit} {
        lappend left [format "%s (%.1f ps)" [$net getName] [worst_load_slew $net]]
    }
}
append_report repair.txt [format "%s: %d nets over %.1f ps at either corner, %d drivers resized, %d left over the limit" \
    $stage [llength $slew_nets] $slew_target [llength $resized] [llength $left]]

# A net still over the limit with its driver at the last size is split: a copy of the
# driver, on the same input net, takes the loads that lie nearer the input net's driver
# than the driver itself, placed at their median. On the fourteenth pass eco_wire's
# last repeater on reg_wdata[6], a BUFx16f at (362.6, 130.4) um, drove the pins of
# slices 2 to 7 at x = 172.8, 289.0 and 405.2 um, 190 um to the farthest, while the
# repeater before it stood at x = 258.6 um; it read 322.5 ps at SS here. The fifteenth
# pass moved that driver to its loads' median, which took it 116 um from slices 6 and
# 7, and flat timing read u_slice_6/reg_wdata_q[6] at -8.6 ps at SS. Split, slices 6
# and 7 keep their 43 um wire and the copy serves slices 2 to 5 from beside the
# repeater before it. Where no load lies nearer the input net's driver, the copy takes
# those farther than half the farthest load.
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]]
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc split_driver {driver net} {
    global block dbu stage
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"
        || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        return NULL
    }
    set upstream [driver_of [$input getNet]]
    set here [iterm_centre [driver_of $net]]
    set loads {}
    set far 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            set far [expr {max($far, [distance $here [iterm_centre $iterm]])}]
        }
    }
    set taken {}
    if {$upstream ne "NULL"} {
        set there [iterm_centre $upstream]
        foreach iterm $loads {
            set point [iterm_centre $iterm]
            if {[distance $there $point] < [distance $here $point]} {
                lappend taken $iterm
            }
        }
    }
    if {[llength $taken] == 0} {
        foreach iterm $loads {
            if {[distance $here [iterm_centre $iterm]] > 0.5 * $far} {
                lappend taken $iterm
            }
        }
    }
    if {[llength $taken] == 0 || [llength $taken] == [llength $loads]} {
        return NULL
    }
    set name [$driver getName]
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType SIGNAL
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $copy_net
    set xs {}
    set ys {}
    foreach iterm $taken {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $copy_net
    }
    set target [free_location [list [median $xs] [median $ys]]]
    set box [$driver getBBox]
    $copy setLocation [expr {round([lindex $target 0] * $dbu) - [$box getDX] / 2}] \
        [expr {round([lindex $target 1] * $dbu) - [$box getDY] / 2}]
    $copy setPlacementStatus PLACED
    set far_after 0.0
    foreach iterm $taken {
        set far_after [expr {max($far_after, [distance $target [iterm_centre $iterm]])}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set far_after [expr {max($far_after, [distance $here [iterm_centre $iterm]])}]
        }
    }
    append_report repair.txt [format "%s: driver %s of %s split, %d of %d loads to %s at (%.1f, %.1f) um, farthest load %.0f to %.0f um" \
        $stage $name [$net getName] [llength $taken] [llength $loads] ${name}_split {*}$target $far $far_after]
    return $copy
}

set driver_splits 0
foreach net $slew_nets {
    if {[worst_load_slew $net] <= $slew_limit} {
        continue
    }
    set driver [[driver_of $net] getInst]
    if {[$driver isDoNotTouch] || [$driver getPlacementStatus] ne "PLACED"} {
        continue
    }
    set copy [split_driver $driver $net]
    if {$copy ne "NULL"} {
        foreach inst [list $driver $copy] {
            if {[lsearch -exact $resized $inst] < 0} {
                lappend resized $inst
            }
        }
        incr driver_splits
    }
}
append_report repair.txt "$stage: $driver_splits drivers split"
set left {}
foreach net $slew_nets {
    foreach over [list $net [$block findNet [$net getName]_split]] {
        if {$over ne "NULL" && [worst_load_slew $over] > $slew_limit} {
            lappend left [format "%s (%.1f ps)" [$over getName] [worst_load_slew $over]]
        }
    }
}
foreach line $left {
    append_report repair.txt "$stage: slew on net $line"
}

# HOLD
# Endpoints under the floor in func (this session) and in shift (a session of its
# own, flow/eco_drive_shift.tcl, on the database as it stands) take one slower
# flavour on a cell of their path per pass, where setup through it keeps its margin
# in both modes. On T20 sign-off read the shift chain link edge_desc_q[191] into
# flag_share[9] at -0.17 ps at FF, through a scan mux of LVT.
proc shift_hold_paths {spef} {
    global out_dir stage hold_floor
    set snapshot $out_dir/$stage.shift.odb
    write_db $snapshot
    set tsv $out_dir/reports/$stage.shift_hold.tsv
    exec env DRIVE_DB=$snapshot DRIVE_SPEF=$spef DRIVE_SHIFT_TSV=$tsv \
        DRIVE_HOLD_FLOOR=$hold_floor openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        flow/eco_drive_shift.tcl >> $out_dir/logs/$stage.shift.log 2>@1
    file delete $snapshot
    set paths {}
    set channel [open $tsv]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] endpoint corner slack cells
        lappend paths [list $endpoint $corner $slack $cells]
    }
    close $channel
    return $paths
}

proc step_slower {inst shift_setup} {
    global vt_order vt_setup_margin shift_setup_margin
    if {![swappable $inst] || $shift_setup < $shift_setup_margin} {
        return 0
    }
    lassign [vt_of [[$inst getMaster] getName]] stem vt
    set index [lsearch -exact $vt_order $vt]
    if {$index == 0} {
        return 0
    }
    set setup_before [through_slack $inst max]
    swap_vt $inst [lindex $vt_order [expr {$index - 1}]]
    set setup_after [through_slack $inst max]
    if {$setup_after >= $vt_setup_margin || $setup_after >= $setup_before} {
        return 1
    }
    swap_vt $inst $vt
    return 0
}

set hold_swaps 0
set hold_left {}
for {set pass 0} {$pass < 4} {incr pass} {
    set progress 0
    set hold_left {}
    # func, read here; the shift setup of a cell on a func path is not read, so only
    # cells that the shift reading lists below step for shift.
    foreach corner {fast slow} {
        foreach {endpoint insts} [collect_paths min $corner $hold_floor] {
            set name [get_full_name $endpoint]
            set stepped 0
            foreach inst $insts {
                if {[step_slower $inst 1e9]} {
                    incr hold_swaps
                    incr progress
                    set stepped 1
                    break
                }
            }
            if {!$stepped} {
                lappend hold_left "$name (func, $corner)"
            }
        }
    }
    foreach path [shift_hold_paths $out_dir/$input.spef] {
        lassign $path name corner slack cells
        set stepped 0
        foreach {inst_name shift_setup} $cells {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [step_slower $inst $shift_setup]} {
                incr hold_swaps
                incr progress
                set stepped 1
                break
            }
        }
        if {!$stepped} {
            lappend hold_left [format "%s (shift, %s, %.2f ps)" $name $corner $slack]
        }
    }
    if {$progress == 0} {
        break
    }
}
append_report repair.txt [format "%s: %d threshold swaps for hold under %.1f ps, %d endpoints left" \
    $stage $hold_swaps $hold_floor [llength $hold_left]]
foreach line $hold_left {
    append_report repair.txt "$stage: hold under the floor at $line"
}

# CLOCK LEAVES
# Sign-off bounds the slew at the registers' clock pins at the typical corner, which
# this session does not read, so a session of its own (flow/eco_drive_clock.tcl)
# lists the pins over the target. On T25 sign-off read 71.1 ps at slice_desc_data[524],
# 67 um from its leaf, a BUFx16f SLVT in the channel between slices 2 and 4, and up to
# 61.1 ps on two more leaves, whose far sinks lie 30 to 35 um away. Those slews are
# the wire's: a BUFx24 in place read 1 ps better. A leaf that is not SLVT takes SLVT,
# and a leaf that is splits in two: a copy of it, driven from the same net, takes the
# sinks over the target at their median. The route of every wire moved a leaf's worst
# pin by up to 5 ps (56.1 ps on eco_wire's route, 61.1 ps on T25's), so the target
# sits 6 ps under the bound. A split moves its sinks' clock: on its first run the
# strip leaf's copy took seven descriptor edge registers 15 ps earlier at SS and their
# port paths to -14.6 ps, which no swap could mend. Only sinks with split_setup_margin
# of setup at SS at their data pins and through their outputs move.
set clock_slew_target 54.0              ;# ps, typical corner, against 60
set split_setup_margin 30.0             ;# ps, slow corner
set snapshot $out_dir/$stage.clock.odb
write_db $snapshot
set clock_tsv $out_dir/reports/$stage.clock_slew.tsv
exec env DRIVE_DB=$snapshot DRIVE_SPEF=$out_dir/$input.spef DRIVE_CLOCK_TSV=$clock_tsv \
    DRIVE_CLOCK_SLEW=$clock_slew_target openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/eco_drive_clock.tcl > $out_dir/logs/$stage.clock.log 2>@1
file delete $snapshot
set leaf_pins {}
set channel [open $clock_tsv]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] pin slew driver_name
    append_report repair.txt [format "%s: clock pin %s at %.1f ps at typical, leaf %s" $stage $pin $slew $driver_name]
    if {![regexp {_tree(_[01])*_buffer$} $driver_name]} {
        continue
    }
    set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    lassign [flop_pin_slacks $inst] pin_setup pin_hold
    if {min($pin_setup, [through_slack $inst max]) >= $split_setup_margin} {
        dict lappend leaf_pins $driver_name $pin
    } else {
        append_report repair.txt [format "%s: clock pin %s stays on its leaf, %.1f ps of setup" \
            $stage $pin [expr {min($pin_setup, [through_slack $inst max])}]]
    }
}
close $channel

proc split_leaf {leaf pins} {
    global block dbu stage
    set name [$leaf getName]
    set net [[$leaf findITerm Y] getNet]
    set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set xs {}
    set ys {}
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $copy_net
    }
    set target [free_location [list [median $xs] [median $ys]]]
    set box [$leaf getBBox]
    $copy setLocation [expr {round([lindex $target 0] * $dbu) - [$box getDX] / 2}] \
        [expr {round([lindex $target 1] * $dbu) - [$box getDY] / 2}]
    $copy setPlacementStatus PLACED
    append_report repair.txt [format "%s: clock leaf %s split, %d sinks to %s at (%.1f, %.1f) um" \
        $stage $name [llength $pins] ${name}_split {*}$target]
    return $copy
}

set leaf_swaps 0
set copies {}
dict for {name pins} $leaf_pins {
    set leaf [$block findInst $name]
    lassign [vt_of [[$leaf getMaster] getName]] stem vt
    if {$vt ne "SL"} {
        swap_vt $leaf SL
        incr leaf_swaps
        continue
    }
    lappend copies [split_leaf $leaf $pins]
    foreach inst [list $leaf [lindex $copies end]] {
        if {[lsearch -exact $resized $inst] < 0} {
            lappend resized $inst
        }
    }
}
append_report repair.txt "$stage: [dict size $leaf_pins] clock leaves over $clock_slew_target ps at typical, $leaf_swaps made SLVT, [llength $copies] split"

# PLACEMENT AND ROUTE
# A resized or moved driver is legalized alone, with every other cell locked, so that
# only its own nets lose their wires and the router keeps the rest. With the cells
# within 3 um left free, as eco_wire does for a grown leaf, the fourteenth pass routed
# 9 nets again for two drivers, and the router stopped on the scan enable pins of
# flops at the die's south edge, far from either driver (DRT-1231). If no cell changed
# size or place, the round has changed no wire.
if {[llength $resized] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize {20 10}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The clock tree's buffers are FIRM, as the clock round leaves them.
    foreach inst $copies {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name]
            && [lindex [dict get $locations $name] 0] eq [$inst getLocation]
            && [lsearch -exact $resized $inst] < 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
    global_connect
    append_report repair.txt "$stage: [llength $touched] nets with new guides"
    foreach net $touched {
        append_report repair.txt "$stage: new guides for [$net getName], [llength [$net getITerms]] pins"
    }
    foreach report [glob -nocomplain $out_dir/reports/${stage}_drc.rpt*] {
        file delete $report
    }
    # Every signal wire from the guides, as eco_wire routes. Routing only the changed
    # nets stopped on the fourteenth pass, as on the eighth, on a pin without access
    # point (DRT-1231) on a scan enable net that the round had not touched
    # (slice_desc_data[417] at the die's south edge). Routing again the nets named in a
    # route's violations, twice, left the same 85 violations each time.
    route_from_guides $stage
    set violations 0
    if {[file exists $out_dir/reports/${stage}_drc.rpt]} {
        set channel [open $out_dir/reports/${stage}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    if {$violations > 0} {
        write_db $out_dir/${stage}_violations.odb
        error "$stage: $violations violations after the route"
    }
}
append_report repair.txt "$stage: [cells_changed $locations] cells swapped, resized or moved"
write_db $out_dir/$stage.odb.tmp

# TIMING, read as sign-off reads it
if {[llength $resized] > 0} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$stage.spef
} else {
    file copy -force $out_dir/$input.spef $out_dir/$stage.spef
}
read_corner_parasitics $out_dir/$stage.spef
array unset ::clock_arrival::chosen
read_constraints

# SETUP AFTER THE ROUTE
# A route of every wire moves the tightest paths by a picosecond or two. On T25 the
# route left tap_desc[766]'s port path at -0.6 ps here and -1.1 ps in sign-off, through
# a BUFx2 RVT delay cell. Each endpoint under the setup margin takes the next faster
# flavour on the cells of its worst path, the slowest stage first, where hold through
# the cell in func stays above late_hold_floor or gets no worse. The floor covers the
# shift reading of the port paths, 6.7 ps under func at FF on that path (15.8 against
# 22.5 ps); shift is read again after the swaps, and a swap on a path that it puts
# under the hold floor is undone.
set late_hold_floor 12.0                ;# ps, fast corner, func
set late_swaps {}
set late_count 0
for {set pass 0} {$pass < 4} {incr pass} {
    set progress 0
    foreach {endpoint insts} [collect_paths max slow $vt_setup_margin] {
        foreach inst $insts {
            if {[endpoint_slack $endpoint max] >= $vt_setup_margin} {
                break
            }
            if {![swappable $inst]} {
                continue
            }
            lassign [vt_of [[$inst getMaster] getName]] stem vt
            set index [lsearch -exact $vt_order $vt]
            if {$index == [llength $vt_order] - 1} {
                continue
            }
            set hold_before [through_slack $inst min]
            swap_vt $inst [lindex $vt_order [expr {$index + 1}]]
            set hold_after [through_slack $inst min]
            if {$hold_after < $late_hold_floor && $hold_after < $hold_before} {
                swap_vt $inst $vt
            } else {
                if {![dict exists $late_swaps [$inst getName]]} {
                    dict set late_swaps [$inst getName] $vt
                }
                incr late_count
                incr progress
            }
        }
    }
    if {$progress == 0} {
        break
    }
}
set undone 0
if {[llength $late_swaps] > 0} {
    foreach path [shift_hold_paths $out_dir/$stage.spef] {
        lassign $path name corner slack cells
        foreach {inst_name shift_setup} $cells {
            if {[dict exists $late_swaps $inst_name]} {
                swap_vt [$block findInst $inst_name] [dict get $late_swaps $inst_name]
                dict unset late_swaps $inst_name
                incr undone
            }
        }
    }
}

# extract_parasitics drops the router's patches from the session, so the database
# written before it stays the stage's output, and eco_hold applies these swaps to it.
# On T27 a database written after the swaps lost them: sign-off read thousands of
# corner spacing violations and 7 M2 shapes missing from the GDS.
set channel [open $out_dir/reports/$stage.setup_swaps.tsv w]
dict for {name vt} $late_swaps {
    puts $channel "$name\t[[[$block findInst $name] getMaster] getName]"
}
close $channel
append_report repair.txt [format "%s: %d threshold swaps for setup under %.1f ps after the route, %d cells undone for hold in shift" \
    $stage $late_count $vt_setup_margin $undone]
report_stage_timing $stage
report_hold_buffers $stage
set over 0
foreach corner {slow fast} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scenes $corner
    set slew_log [utl::redirectStringEnd]
    incr over [regexp -all -line {VIOLATED} $slew_log]
}
append_report repair.txt "$stage: $over pins over the slew limit at slow or fast after the round"
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
