# Cell area, and the area and count of repair_timing's hold buffers (holdN), of the
# port delay cells (port_delay_N) and of any other delay cell (HB*), in um2.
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
        if {[regexp {(^|/)(hold|port_delay_)[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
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

# DELAY CELLS AT PORTS
# A port whose hold needs tens of picoseconds gets delay cells ahead of each of its
# registers, before repair adds buffers for the rest. Every picosecond of hold at the
# fast corner costs setup at the slow one, 2.0 ps in an RVT BUFx2 (the repair's own
# choice) and 1.7 ps in an SLVT one, and the top's descriptor ports have no more to
# spare. An SLVT HB4xp67 costs 2.1 ps but gives 28 ps for 0.102 um2, against 12.5 ps
# for 0.073 um2, so each register takes one of those first and SLVT BUFx2 for the
# rest of its hold need at the fast corner, as far as setup at the slow corner keeps
# the reserve that the routed wires draw on. The platform bars the xp sizes for pin
# access, so they stay barred for repair, and every pin of these cells found an access
# point on the top. After hold repair the cells are kept from resizing, since setup
# repair on global-route estimates had swapped 749 of the 776 HB4xp67 for BUFx4. Held
# during hold repair, they stopped it (RSZ-3009 on a net whose only load they were).
set delay_cells {
    HB4xp67_ASAP7_75t_SL 28.0 65.0 1
    BUFx2_ASAP7_75t_SL 13.0 25.0 8
}                                       ;# cell, fast, slow (ps), at most a register
set delay_setup_reserve 20.0            ;# ps

# Input pins that a port reaches through buffers only.
proc port_sinks {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set nets [list [$bterm getNet]]
    set sinks {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUFx* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc pin_slack {pin side corner} {
    set slack [get_property [find_timing_paths -to $pin -path_delay $side -corner $corner] slack]
    if {![string is double -strict $slack]} {
        error "no $side slack at [get_full_name $pin] at the $corner corner"
    }
    return $slack
}

proc insert_port_delays {patterns} {
    global delay_cells delay_setup_reserve
    set counts {}
    set count 0
    foreach port [get_ports $patterns] {
        foreach iterm [port_sinks [get_full_name $port]] {
            set pin [sta_pin $iterm]
            set need [expr {-[pin_slack $pin min fast]}]
            set spare [expr {[pin_slack $pin max slow] - $delay_setup_reserve}]
            foreach {cell fast slow most} $delay_cells {
                for {set cells 0} {$cells < $most && $fast <= $need && $slow <= $spare} {incr cells} {
                    insert_buffer -buffer_cell $cell -load_pins $pin -location [iterm_centre $iterm] \
                        -buffer_name port_delay_$count -net_name port_delay_$count
                    set need [expr {$need - $fast}]
                    set spare [expr {$spare - $slow}]
                    dict incr counts $cell
                    incr count
                }
            }
        }
    }
    puts "port delays on [llength [get_ports $patterns]] ports: [join [lmap {cell number} $counts {list $number $cell}] {, }]"
}

proc keep_port_delays {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^port_delay_[0-9]+$} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "port delays: $count cells kept from resizing"
}
