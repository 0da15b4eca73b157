source checks/load.tcl

set name hold_buffer_area.$::env(LEVEL)
set database $::env(DATABASE)
load_design $name $database
set limit 8.0                           ;# percent of cell area, exclusive

# HOLD CELLS
# repair_timing names its hold buffers holdN, and the flow's port delay cells are
# port_delay_N. Delay cells (HB*) count wherever they stand, since the flow uses them
# for hold alone.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
        continue
    }
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)(hold_?|port_delay_)[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
if {$cell_area == 0} {
    verdict $name 0 "no standard cells in $database"
}

set share [expr {100.0 * $hold_area / $cell_area}]
verdict $name [expr {$share < $limit}] [format "%.2f%% (%d hold cells, %.2f of %.2f um2, limit under %.0f%%)" \
    $share $hold_cells $hold_area $cell_area $limit]
