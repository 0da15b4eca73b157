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
