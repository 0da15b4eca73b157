source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/slew.tcl

# The last round on the routed top, after eco_vt: eco_trim's slew step once more, on
# the parasitics of its own route, which are exact for every net. At the seventh
# pass's sign-off three pins were left over the slew limit at SS (worst 0.410 ns, the
# input of an eco_last repeater 129 um from the one that drives it, across a slice),
# and every other check passed, with 1.8 ps of hold at FF. So only the nets that this
# round changes, and those of cells that legalization moves, lose their wires and are
# routed again; every other wire stays as routed.
set stage eco_slew
set input $::env(SLEW_INPUT)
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
read_constraints
report_stage_timing ${stage}_before

set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend slice_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    }
}

set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental

# SIGNAL SLEW
# As in eco_trim: a net over 90% of the limit takes a larger driver where its path is
# short, and otherwise repeaters along its global route or the channels.
set slew_threshold [expr {0.9 * 320.0}] ;# ps
set repeater_spacing 60.0               ;# um of routed path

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
global_connect

# ROUTE
# The nets of every cell that the round added, resized or moved lose their wires.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name]
        && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved, [dict size $touched] nets routed again"
# The router can stop at the start (DRT-1231) on a pin of a net that the round did not
# touch, next to a cell that moved; that net loses its wires too, and the route starts
# again (seen on the seventh pass, at a merge FIFO flop's SE pin).
set rerouted {}
foreach report [glob -nocomplain $out_dir/reports/${stage}_drc.rpt*] {
    file delete $report
}
for {set attempt 0} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/${stage}_drc.rpt -drc_report_iter_step 10 \
        -verbose 1} message]
    set route_log [utl::redirectStringEnd]
    puts -nonewline $route_log
    if {!$failed} {
        break
    }
    if {$attempt >= 10 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error $message
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal
    set net [[[$block findInst $inst_name] findITerm $terminal] getNet]
    lappend rerouted [$net getName]
    dict set touched [$net getName] $net
    # The stopped route leaves wires of its own (shorts on M4 on the seventh pass when
    # they were kept), so every touched net loses its wires again.
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach report [glob -nocomplain $out_dir/reports/${stage}_drc.rpt*] {
        file delete $report
    }
}
if {[llength $rerouted] > 0} {
    append_report repair.txt "$stage: [llength $rerouted] nets without pin access at the first try routed again: [join $rerouted {, }]"
}
set violations 0
if {[file exists $out_dir/reports/${stage}_drc.rpt]} {
    set channel [open $out_dir/reports/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
append_report route.txt "$stage detailed route: $violations violations"
if {$violations > 0} {
    error "$stage: the route left $violations violations"
}
write_db $out_dir/$stage.odb.tmp

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
read_spef $out_dir/$stage.spef
read_constraints
report_stage_timing $stage
report_hold_buffers $stage
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow
set slew_log [utl::redirectStringEnd]
append_report repair.txt "$stage: [regexp -all -line {VIOLATED} $slew_log] pins over the slew limit at slow after the route"
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
