source flow/lib/load.tcl
source checks/load.tcl

set corner $::env(CORNER)
set tag $corner_tag($corner)
set source $::env(SOURCE)
set work $::env(WORK)
set views $out_dir/views
set name views_${source}_$corner.$level
file mkdir $work

# PORTS
# The timing models are written from the functional constraints, so the ports are
# timed in that mode. The scan ends and shift clocks carry nothing there and are left
# out. The TAP's ports belong to tck. The top's resets are left out as well, because
# its constraints bound their release without clock latency and cut their hold, so
# the model's arcs for them match no clocked path of the layout.
set clock_periods [dict get {
    port_slice {clk 840}
    gyrolite_mba {core_clk 840 tck 40000}
} $level]
set test_ports {test_mode scan_en}
set tck_ports {tms tdi tdo}
set unused_patterns [dict get {
    port_slice {scan_in* scan_out*}
    gyrolite_mba {scan_in* scan_out* scan_clk* rst_n trst_n}
} $level]
set load 10                             ;# fF on every output

proc port_groups {direction} {
    global clock_periods test_ports unused_patterns
    set groups {}
    foreach port [get_ports -filter "direction == $direction"] {
        set port_name [get_full_name $port]
        set group [regsub {\[\d+\]$} $port_name ""]
        if {[dict exists $clock_periods $group] || $group in $test_ports} {
            continue
        }
        set unused 0
        foreach pattern $unused_patterns {
            if {[string match $pattern $group]} {
                set unused 1
            }
        }
        if {!$unused} {
            dict lappend groups $group $port
        }
    }
    return $groups
}

proc group_clock {group} {
    global clock_periods tck_ports
    if {$group in $tck_ports} {
        return tck
    }
    return [lindex [dict keys $clock_periods] 0]
}

# The worst path to or from a group of ports, as its slack and the arrival at its end.
# Paths that end at a port are skipped, so that a path through the block from an
# input to an output does not stand for the input's own requirement.
proc worst_path {side ports delay} {
    set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 20 \
        -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$side eq "from" && [get_property [get_property $path endpoint] is_port]} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            set worst [list $slack $arrival]
        }
    }
    return $worst
}

if {$source eq "model"} {
    # VIEWS
    # The abstract and the timing model of one corner, read as the top reads the slice.
    set abstract $views/$design.lef
    set model $views/${design}_$tag.lib
    foreach file [list $abstract $model] {
        if {![file exists $file]} {
            verdict $name 0 "missing $file"
        }
    }
    read_lef -tech $tech_lef
    foreach lef [cell_lefs] {
        read_lef -library $lef
    }
    read_lef -library $abstract
    define_corners $corner
    foreach lib [cell_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $model

    # TEST DESIGN
    # One instance of the block, each of its signal pins on a port of its own.
    set master [[ord::get_db] findMaster $design]
    set buses {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
            dict lappend buses $base $bit
        } else {
            set base $pin
            dict set buses $base {}
        }
        dict set directions $base [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range ""
        if {[llength $bits] > 0} {
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend declarations "    [dict get $directions $base] $range$base;"
        lappend connections "        .$base\($base\)"
    }
    set netlist $work/test_design_$tag.v
    set channel [open $netlist w]
    puts $channel "module views_read_top ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    $design u_block (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $netlist
    link_design views_read_top

    set margin 10.8                     ;# on the 0.432 um grid of the top's slice origins
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    source $platform_dir/openRoad/make_tracks.tcl
    place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
    set box [[[ord::get_db_block] findInst u_block] getBBox]
    set placed [format "%.3f x %.3f um at (%.1f, %.1f)" \
        [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    puts "views: $design placed, $placed"

    set unlinked {}
    foreach pin [get_pins u_block/*] {
        if {[get_property $pin lib_pin_name] eq ""} {
            lappend unlinked [get_full_name $pin]
        }
    }
    set pin_count [llength [get_pins u_block/*]]
    set signal_count [llength [get_ports *]]
    if {[llength $unlinked] > 0 || $pin_count < $signal_count} {
        verdict $name 0 \
            "[llength $unlinked] of $signal_count abstract pins have no port in $model"
    }
} else {
    # ROUTED LEVEL
    # The final database with its own extraction, at the same corner. The register
    # files take the derating of the slice's own constraints.
    foreach file [list $out_dir/final.odb $out_dir/final.spef] {
        if {![file exists $file]} {
            verdict $name 0 "missing $file"
        }
    }
    read_db $out_dir/final.odb
    read_timing_libraries [list $corner]
    if {$level eq "port_slice"} {
        source constraints/port_slice/regfile.sdc
    }
    read_spef $out_dir/final.spef
}

# ENVIRONMENT
# Every input is driven by the cell that sign-off assumes, and the port delays are
# zero, so a setup or hold figure is the requirement at the pin against the clock's
# edge at its port. Both sides take sign-off's derating, as the top does when it
# reads the model.
source constraints/ocv.sdc
dict for {port period} $clock_periods {
    create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $test_ports]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $load [all_outputs]

# OUTPUTS
# Outputs come first, while the inputs have no arrival, so that every path to them
# starts at a register. Delays are never unset, since OpenSTA crashed in its next
# search after an unset_input_delay.
set figures {}
dict for {group ports} [port_groups output] {
    set clock [group_clock $group]
    set_output_delay 0 -clock $clock $ports
    lassign [worst_path to $ports max] -> latest
    lassign [worst_path to $ports min] -> earliest
    lappend figures [list $group $clock - - \
        [expr {$latest eq "" ? "-" : $latest}] [expr {$earliest eq "" ? "-" : $earliest}]]
}

# INPUTS
dict for {group ports} [port_groups input] {
    set clock [group_clock $group]
    set_input_delay 0 -clock $clock $ports
    set period [dict get $clock_periods $clock]
    lassign [worst_path from $ports max] setup_slack
    lassign [worst_path from $ports min] hold_slack
    set setup [expr {$setup_slack eq "" ? "-" : $period - $setup_slack}]
    set hold [expr {$hold_slack eq "" ? "-" : -$hold_slack}]
    lappend figures [list $group $clock $setup $hold - -]
}

# CLOCK INSERTION
# From the clock port to the block's registers and register files. The model gives it
# as the latency arcs of its clock pins.
proc clock_insertion {clock} {
    global name
    utl::redirectStringBegin
    report_clock_latency -clock $clock -include_internal_latency
    set text [utl::redirectStringEnd]
    set pattern {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency}
    if {![regexp $pattern $text -> early late]} {
        puts $text
        verdict $name 0 "no clock latency reported for $clock"
    }
    return [list $early $late]
}

foreach clock [dict keys $clock_periods] {
    lassign [clock_insertion $clock] early late
    lappend figures [list insertion $clock - - $late $early]
}

# SHIFT CLOCKS
# The layout alone, since the models hold the functional mode. Each stagger group's
# clock rises a quarter period after the one before, as the tester gives them.
set shift_figures {}
if {$source eq "layout" && [llength [get_ports -quiet scan_clk*]] > 0} {
    set_case_analysis 1 [get_ports $test_ports]
    set_case_analysis 1 [get_ports rst_n]
    foreach port [get_ports scan_clk*] {
        regexp {\[(\d+)\]} [get_full_name $port] -> group
        set rise [expr {$group * 1000}]
        create_clock -name scan_clk_$group -period 4000 \
            -waveform [list $rise [expr {$rise + 2000}]] $port
        set_propagated_clock [get_clocks scan_clk_$group]
        lassign [clock_insertion scan_clk_$group] early late
        lappend shift_figures [list insertion scan_clk_$group - - $late $early]
    }
}

# REPORT
proc figure_text {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

set row_format "%-20s %-12s %9s %9s %9s %9s"

proc write_table {file rows} {
    global row_format
    set channel [open $file w]
    puts $channel [format $row_format group clock setup hold latest earliest]
    foreach row $rows {
        puts $channel [format $row_format {*}[lrange $row 0 1] \
            {*}[lmap value [lrange $row 2 5] {figure_text $value}]]
    }
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

write_table $work/${source}_$tag.txt $figures
if {[llength $shift_figures] > 0} {
    write_table $work/shift_$tag.txt $shift_figures
}

if {$source eq "model"} {
    verdict $name 1 \
        "[llength $figures] port groups and clocks timed through $design at $tag, placed $placed"
}

# MODEL AGAINST LAYOUT
# Model less layout for each figure. A figure that one side has and the other lacks
# fails the comparison.
set model_table $work/model_$tag.txt
if {![file exists $model_table]} {
    verdict $name 0 "missing $model_table from the session on the views"
}
set model_figures {}
set channel [open $model_table]
gets $channel
while {[gets $channel line] >= 0} {
    dict set model_figures [lindex $line 0]/[lindex $line 1] [lrange $line 2 5]
}
close $channel

set compare $work/compare_$tag.txt
set channel [open $compare w]
puts $channel [format $row_format group clock setup hold latest earliest]
set missing {}
set largest 0.0
set largest_at ""
foreach row $figures {
    lassign $row group clock
    set key $group/$clock
    if {![dict exists $model_figures $key]} {
        lappend missing $key
        continue
    }
    set differences {}
    foreach layout_value [lrange $row 2 5] model_value [dict get $model_figures $key] {
        if {$layout_value eq "-" && $model_value eq "-"} {
            lappend differences -
        } elseif {$layout_value eq "-" || $model_value eq "-"} {
            lappend differences missing
            lappend missing $key
        } else {
            set difference [expr {$model_value - $layout_value}]
            lappend differences [format %+.1f $difference]
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_at $key
            }
        }
    }
    puts $channel [format $row_format $group $clock {*}$differences]
}
close $channel
set channel [open $compare]
puts [read $channel]
close $channel

set layout_keys [lmap row $figures {string cat [lindex $row 0] / [lindex $row 1]}]
foreach key [dict keys $model_figures] {
    if {$key ni $layout_keys} {
        lappend missing $key
    }
}
set missing [lsort -unique $missing]
if {[llength $missing] > 0} {
    verdict $name 0 \
        "the model and the layout disagree on which figures exist: [join $missing {, }]"
}
verdict $name 1 [format "%d figures compared at %s, largest difference %+.1f ps (%s)" \
    [llength $figures] $tag $largest $largest_at]
