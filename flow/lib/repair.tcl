# Cell area, and the area and count of repair_timing's hold buffers (holdN), in um2.
proc hold_buffer_area {} {
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    return [list $cell_area $hold_area $hold_count]
}

# Hold buffers may take 8% of the cell area in all. repair_timing counts its limit in
# buffers a hundred instances, so what is left of the area goes in as BUFx2 cells.
# Setup repair later upsizes some of them (the top's second pass ended at 8.64% from
# a full budget), so the budget stops a point short. Repair that runs out of it
# leaves the rest for the reports.
proc repair_hold {margin} {
    global primary_vt
    lassign [hold_buffer_area] cell_area hold_area
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]
    set budget [expr {max(0.0, 0.07 * $cell_area - $hold_area) / $buffer_area}]
    set percent [expr {100.0 * $budget / [llength [[ord::get_db_block] getInsts]]}]
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $percent} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "hold repair stopped at its budget of [format %.0f $budget] buffers"
    }
}
