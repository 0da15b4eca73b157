# Procedures of the top's last round on its routed database (flow/eco_close.tcl).

# HOLD REPAIR WITHIN A SHARE OF THE CELL AREA
# repair_hold keeps the earlier rounds a point short of the 8% target, since setup
# repair after them upsizes some hold buffers. In the last round setup repair comes
# first, so hold repair there may take the cells up to the share given.
proc repair_hold_within {margin share} {
    global primary_vt
    lassign [hold_buffer_area] cell_area hold_area
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]
    set budget [expr {floor(max(0.0, $share * $cell_area - $hold_area) / $buffer_area)}]
    if {$budget < 1} {
        puts "hold repair: no budget left at [format %.2f%% [expr {100.0 * $hold_area / $cell_area}]]"
        return
    }
    set percent [expr {100.0 * $budget / [llength [[ord::get_db_block] getInsts]]}]
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "hold repair stopped at its budget of [format %.0f $budget] buffers"
    }
}

# ROUTE AND EXTRACT
# The signal wires are removed and the router follows the guides, which are unchanged
# for every net that the round left alone (see flow/eco.tcl).
proc route_from_guides {stage} {
    global out_dir
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $out_dir/reports/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set violations 0
    if {[file exists $out_dir/reports/${stage}_drc.rpt]} {
        set channel [open $out_dir/reports/${stage}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    append_report route.txt "$stage detailed route: $violations violations"
}

# Cells added, resized or moved since the snapshot that cell_snapshot took.
proc cell_snapshot {} {
    set locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $locations
}

proc cells_changed {locations} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name]
            || [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr changed
        }
    }
    return $changed
}

# NETS AND SIZES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

# The next size up in the same family and threshold voltage, or "" at the largest.
set size_ladders {
    BUF {2 3 4 4f 5 6f 8 10 12 12f 16f}
    INV {1 2 3 4 5 6 8 11 13}
}
proc next_size {master_name} {
    global size_ladders
    if {![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master_name -> family size vt]} {
        return ""
    }
    set ladder [dict get $size_ladders $family]
    set index [lsearch -exact $ladder $size]
    if {$index < 0 || $index == [llength $ladder] - 1} {
        return ""
    }
    return ${family}x[lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
}

proc upsize {inst} {
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger eq "" || [$inst isDoNotTouch]} {
        return 0
    }
    replace_cell [string map {\\ ""} [$inst getName]] $bigger
    return 1
}

# FREE PLACES
# Ports lie on the die's edge, where the slices reach the core's edge in most places.
# A buffer for a port goes to the nearest point of the core that no slice covers,
# across into the channel beside the slice where it has to.
proc free_location {location} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    lassign $location x y
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + $row_height), [$core yMax] / double($dbu) - $row_height)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - 1.5}]
        set x1 [expr {[$box xMax] / double($dbu) + 1.5}]
        set y0 [expr {[$box yMin] / double($dbu) - 1.5}]
        set y1 [expr {[$box yMax] / double($dbu) + 1.5}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    return [list $x $y]
}

# DELAY CELL CHAINS
# The buffers and delay cells that lead to a pin, nearest first.
proc chain_insts {pin} {
    set insts {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7} [[$inst getMaster] getName]]} {
            break
        }
        lappend insts $inst
        set pin [get_pins [string map {\\ ""} [$inst getName]]/A]
    }
    return $insts
}

# SHIFT CONSTRAINTS
# The slice's timing model has no arcs to its scan outputs, so in shift the chains
# that only pass through the top end unconstrained at the top's scan outputs, as in
# the shift round of flow/eco.tcl. Those ports are let through; any other problem
# stops the stage.
proc read_shift_constraints {} {
    set block [ord::get_db_block]
    if {![catch {read_constraints} message]} {
        return
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set setup_log [utl::redirectStringEnd]
    set passed_through 0
    foreach line [split $setup_log \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: } $name]} {
            continue
        }
        set bterm [$block findBTerm $name]
        set source NULL
        if {$bterm ne "NULL"} {
            set source [[$bterm getNet] getFirstOutput]
        }
        while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
            set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} {
            error $message
        }
        incr passed_through
    }
    puts "$passed_through scan outputs driven straight by a hardened block are unconstrained"
}


# PORT ENDPOINTS
# Input pins that a port reaches through buffers and delay cells only, which after
# the clock round's port delays and hold repair are the registers' D pins.
proc port_endpoints {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set nets [list [$bterm getNet]]
    set endpoints {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUFx[0-9]+f?|HB[1-4]xp67)_ASAP7} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend endpoints $iterm
            }
        }
    }
    return $endpoints
}

# FLAT REFERENCE
# The port budgets count from the register nearest the mean clock arrival of the
# level's own registers. Read flat, with the slices' registers in, the mean moves; a
# slice's registers see its clock pin's arrival plus the mean insertion of its views,
# late at the slow corner and early at the fast one. The offset of each corner, flat
# mean less the reference register's arrival, in ps, for the registers of one clock.
proc block_insertion {corner} {
    global block_libs
    set file [string map {.lib .insertion} [dict get $block_libs port_slice $corner]]
    set channel [open $file]
    lassign [read $channel] late early
    close $channel
    return [expr {$corner eq "slow" ? $late : $early}]
}

proc block_flop_count {} {
    global block_view_dir
    set channel [open $block_view_dir/port_slice.v]
    set count [regexp -all -line {^\s*(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+\s} [read $channel]]
    close $channel
    if {$count == 0} {
        error "no registers found in $block_view_dir/port_slice.v"
    }
    return $count
}

proc flat_offsets {clock_name} {
    set clock [get_clocks $clock_name]
    set own [flop_clock_pins $clock]
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [sta_pin [$inst findITerm clk]]
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock_name] >= 0} {
                lappend slices $pin
            }
        }
    }
    set reference ""
    foreach key [array names ::clock_arrival::chosen $clock_name,*] {
        set reference $::clock_arrival::chosen($key)
    }
    set block_flops [block_flop_count]
    set offsets {}
    foreach corner {slow fast} side {max min} {
        set total [expr {[mean_arrival $own $side] * [llength $own]}]
        foreach pin $slices {
            set total [expr {$total + $block_flops * ([get_property $pin arrival_${side}_rise] + [block_insertion $corner])}]
        }
        set flat [expr {$total / ([llength $own] + $block_flops * [llength $slices])}]
        set level [expr {$reference eq "" ? [mean_arrival $own $side] : [get_property $reference arrival_${side}_rise]}]
        dict set offsets $corner [expr {$flat - $level}]
    }
    puts [format "flat reference of %s: %d own registers, %d slices of %d, offset %.1f ps at slow and %.1f ps at fast" \
        $clock_name [llength $own] [llength $slices] $block_flops [dict get $offsets slow] [dict get $offsets fast]]
    return $offsets
}

# The worst slack of paths to a pin (or through it, where it ends none) at a corner.
proc corner_slack {pin side corner} {
    set path [find_timing_paths -to $pin -path_delay $side -corner $corner]
    if {[llength $path] == 0} {
        set path [find_timing_paths -through $pin -path_delay $side -corner $corner]
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "no $side slack at [get_full_name $pin] at the $corner corner"
    }
    return $slack
}
