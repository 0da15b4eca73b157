source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/slew.tcl
source flow/lib/block_hold.tcl

# A routed round on the top after eco_trim and eco_scan, on eco_trim's parasitics,
# exact for every net but the scan inputs' that eco_scan split; eco_vt follows, and
# changes no wire. Three steps, then one route:
# - A buffer between the core_clk port and the clock muxes, which sign-off's
#   electrical check asks for at each port that switches (core_clk met the muxes'
#   AO21 and AND2 directly in the seventh pass's sign-off).
# - Hold of the paths from the slices' outputs, taken from eco_trim's 8 ps to a
#   larger margin: the flat timing check read those paths 10.4 ps worse at FF than
#   eco_trim's session did (-1.9 ps flat into a merge FIFO against at least 8 ps there,
#   seventh pass).
# - eco_trim's slew step once more. At the seventh pass's sign-off three pins were
#   left over the slew limit at SS (worst 0.410 ns, the input of an eco_last
#   repeater 129 um from the one that drives it, across a slice), and after this
#   round's route, with eco_vt run before it, one (0.328 ns on a 123 um wire under
#   the 90% threshold before the route), so the threshold is lower here.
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
# The reference registers are chosen again on the extracted parasitics, and only
# those choices are kept for flat_offsets below.
array unset ::clock_arrival::chosen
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

# CORE CLOCK PORT BUFFER
# core_clk enters on the south edge at the middle channel and runs 121 um up it to
# the clock muxes beside the spine. A strong buffer at the port drives that wire, so
# that the port sees one input pin; it delays every register behind the muxes
# alike, slices and top, and the port budgets count from their mean arrival.
set clock_port [$block findBTerm core_clk]
set clock_port_net [$clock_port getNet]
set clock_port_loads {}
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend clock_port_loads $iterm
    }
}
set port_buffered [expr {[llength $clock_port_loads] == 1
    && [string match BUF* [[[[lindex $clock_port_loads 0] getInst] getMaster] getName]]}]
if {!$port_buffered} {
    set port_box [$clock_port getBBox]
    set core [$block getCoreArea]
    set port_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
        [expr {([$core yMin] / double($dbu)) + 1.0}]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$primary_vt -net core_clk -location $port_location \
        -buffer_name core_clk_port_buffer -net_name core_clk_port
    set port_buffer [[driver_of [[lindex $clock_port_loads 0] getNet]] getInst]
    [[$port_buffer findITerm Y] getNet] setSigType CLOCK
    $port_buffer setDoNotTouch 1
    append_report repair.txt "$stage: [$port_buffer getName] ([[$port_buffer getMaster] getName]) between core_clk and [llength $clock_port_loads] loads"
}

# HOLD FROM THE SLICES' OUTPUTS
# 14 ps here against 8 ps in eco_trim: the 9.9 ps or more read worse flat, and 4 ps
# more. The hold cells stay under 7.9% of the cell area, against the 8% target.
set block_hold_margin 14.0              ;# ps, fast corner
set block_setup_reserve 30.0            ;# ps, slow corner
append_report repair.txt "$stage: [repair_block_hold $block_hold_margin 0.078 0.079 $block_setup_reserve]"

# PORT PATHS
# eco_trim takes each functional input's path to 10 ps of setup at SS, and the route
# of this round moved the descriptor edge registers by up to 11 ps (tap_desc[590]:
# +1.2 ps after eco_vt on the eighth pass's first build, -0.9 ps on the second, all its
# cells SLVT, so that eco_vt could not mend it). eco_trim's trim runs again here, to
# setup faster only, with 14 ps of margin, while hold in func and shift, alone and as
# flat timing reads it (no credit back), keeps 6 ps at both corners.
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
set trim_setup_margin 14.0              ;# ps, slow corner
set trim_hold_floor 6.0                 ;# ps, fast and slow corners
set delay_ladder {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set vt_order {SL L R}
set shift_offset {}
set trimmed 0
set trim_short 0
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
        lassign [port_slacks $pin] setup hold
        if {$setup < $trim_setup_margin && $hold > $trim_hold_floor} {
            incr trimmed [trim_pin $pin faster]
            lassign [port_slacks $pin] setup hold
            if {$setup < $trim_setup_margin} {
                incr trim_short
            }
        }
    }
}
append_report repair.txt [format "%s: flat offsets %.1f / %.1f ps in func, %.1f / %.1f ps in shift; %d chain cells made faster, %d port sinks left under %.0f ps of setup" \
    $stage [dict get $func_flat slow] [dict get $func_flat fast] [dict get $shift_flat slow] [dict get $shift_flat fast] \
    $trimmed $trim_short $trim_setup_margin]

# SIGNAL SLEW
# As in eco_trim: a net over the threshold takes a larger driver where its path is
# short, and otherwise repeaters along its global route or the channels. The route
# moved one wire's far load from under 288 ps to 328 ps on the seventh pass, so the
# threshold is 80% of the limit here.
set slew_threshold [expr {0.8 * 320.0}] ;# ps
set repeater_spacing 60.0               ;# um of routed path

# An input port's net has no driver to size and its slew rests on the route: on the
# eighth pass two scan inputs' wires of about 160 um read under the threshold on
# eco_trim's parasitics and 0.322 and 0.379 ns at SS after this round's route. Such a
# net over port_net_reach from its pin to its farthest load takes repeaters whatever
# its slew reads.
set port_net_reach 100.0                ;# um, Manhattan
proc long_port_net {net} {
    global port_net_reach dbu
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT" || [driver_of $net] ne "NULL"} {
        return 0
    }
    set box [[lindex $bterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_centre $iterm] lx ly
            if {abs($lx - $x) + abs($ly - $y) > $port_net_reach} {
                return 1
            }
        }
    }
    return 0
}

set slew_nets {}
set long_port_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    if {[worst_load_slew $net] > $slew_threshold} {
        lappend slew_nets $net
    } elseif {[long_port_net $net]} {
        lappend slew_nets $net
        incr long_port_nets
    }
}
append_report repair.txt "$stage: $long_port_nets input port nets over $port_net_reach um under the slew threshold taken too"
set resized 0
set repeaters 0
set detoured 0
set port_entries 0
set left {}
foreach net $slew_nets {
    set name [$net getName]
    # An input port's net starts at its pin on the edge: on the eighth pass's first
    # sign-off two scan inputs' wires ran 160 um from the north edge to their first
    # buffer (0.380 ns at SS), and such a net takes repeaters along its path too.
    set driver [driver_of $net]
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        if {$driver ne "NULL" || [llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
            lappend left "$name (port net)"
            continue
        }
        set pin_box [[lindex $bterms 0] getBBox]
        set from [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    } elseif {$driver eq "NULL"} {
        lappend left "$name (no driver)"
        continue
    } else {
        set from [iterm_centre $driver]
    }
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
    # An input port's pin may stand over a slice, where no cell can, and its route
    # then runs far before a repeater: on the eighth pass scan_in[35]'s pin, over
    # slice 1, drove a repeater 155 um away that fed the others back up the channel.
    # The port's net takes one buffer first, at the first place off the slices along
    # the channels from the pin; the net that it drives is then taken as any other.
    if {$driver eq "NULL"} {
        set detour [channel_path $from [iterm_centre $far_load]]
        set detour_length [path_length $detour]
        set entry {}
        for {set step 0.0} {$step <= $detour_length} {set step [expr {$step + 1.0}]} {
            set point [off_slice [path_point $detour $step]]
            if {[llength $point] > 0 && [in_core $point]} {
                set entry $point
                break
            }
        }
        if {[llength $entry] == 0} {
            lappend left "$name (port net, no place off the slices)"
            continue
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_vt -net $name -load_pins $loads \
            -location $entry -buffer_name trim_repeater_$repeaters -net_name trim_net_$repeaters
        incr repeaters
        incr port_entries
        set net [$far_load getNet]
        set name [$net getName]
        set driver [driver_of $net]
        set from $entry
    }
    set points [guide_path $net $from [iterm_centre $far_load]]
    if {[llength $points] == 0} {
        set points [list $from [iterm_centre $far_load]]
    }
    set length [path_length $points]
    if {$length <= $repeater_spacing && $driver eq "NULL"} {
        lappend left [format "%s (port net, %.0f um)" $name $length]
        continue
    }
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
append_report repair.txt [format "%s: %d nets over %.0f ps, %d size steps and %d repeaters (%d nets by a channel, %d at input ports' entries), %d nets left" \
    $stage [llength $slew_nets] $slew_threshold $resized $repeaters $detoured $port_entries [llength $left]]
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
