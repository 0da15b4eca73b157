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
# and every other check passed, with 1.8 ps of hold at FF.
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
# Routing only the changed nets (their wires destroyed, every other wire kept) stopped
# twice on the seventh pass: once on a pin without access point next to a moved cell
# (DRT-1231), and, with that net's wires destroyed too, with 343 violations that no
# iteration removed, shorts of a new repeater's net on M4 against wires held in place.
# So the round routes as eco_trim does: every signal wire from the guides, which are
# unchanged for the nets that it left alone.
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved"
foreach report [glob -nocomplain $out_dir/reports/${stage}_drc.rpt*] {
    file delete $report
}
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
read_constraints
report_stage_timing $stage
report_hold_buffers $stage
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow
set slew_log [utl::redirectStringEnd]
append_report repair.txt "$stage: [regexp -all -line {VIOLATED} $slew_log] pins over the slew limit at slow after the route"
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
