source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# Hold of the chains in shift, on the routed database of the round before, repaired
# only where a path ends on a pin that carries scan data alone: a flop's SI, a
# slice's scan input, or a scan output. A delay there lengthens no functional path.
# The func round's hold repair, with scan_en free, times the chains against one
# clock, while shift staggers the group clocks and times the scan inputs from the
# tester's edge, so it left 151 shift endpoints short of hold at sign-off (-7.2 ps at
# the slow corner, -12.2 ps at the fast one), and a hold repair with the shift
# constraints over every endpoint delayed functional paths (func setup -86.3 ps).
# The cells go in under an incremental global route, and the next round routes them.
set stage eco_si
set input $::env(SI_INPUT)
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/shift.sdc
set block [ord::get_db_block]
read_shift_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.before.spef
read_spef $out_dir/$stage.before.spef
read_shift_constraints
report_stage_timing ${stage}_before
append_report repair.txt [format "%s: hold WNS %.1f ps at slow, %.1f ps at fast in shift" ${stage}_before \
    [expr {[sta::worst_slack_scene slow min] * 1e12}] [expr {[sta::worst_slack_scene fast min] * 1e12}]]

# The margin covers the new cells' wires, which this round estimates from the global
# route, and the gap between the flow's delay calculation and sign-off's.
set si_hold_margin 8.0                  ;# ps

set scan_only {}
foreach pin [concat [get_pins -quiet */SI] [get_pins -quiet u_slice_*/scan_in*] \
    [get_ports -quiet scan_out*]] {
    dict set scan_only [get_full_name $pin] 1
}
if {[dict size $scan_only] == 0} {
    error "$stage: no scan-only endpoints found"
}

# Every other endpoint short of the margin is left out of this repair. The ones that
# miss hold outright are listed for the record.
set functional {}
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $si_hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path_end endpoint]
        set name [get_full_name $endpoint]
        if {[dict exists $scan_only $name] || [dict exists $functional $name]} {
            continue
        }
        dict set functional $name [list $endpoint [get_property $path_end slack]]
    }
}
foreach {name entry} $functional {
    set_false_path -hold -to [lindex $entry 0]
}
set held_out [dict size $functional]
foreach {name entry} $functional {
    lassign $entry endpoint slack
    if {$slack < 0} {
        append_report repair.txt [format "%s: functional endpoint %s misses hold in shift by %.1f ps, not repaired here" \
            $stage $name [expr {-$slack}]]
    }
}

set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental
repair_hold_within $si_hold_margin 0.078
legalize {20 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect
append_report repair.txt "$stage: $held_out endpoints outside the chains left out, [cells_changed $locations] cells added or moved"
report_hold_buffers $stage
report_stage_timing $stage
append_report repair.txt [format "%s: hold WNS %.1f ps at slow in shift" $stage \
    [expr {[sta::worst_slack_scene slow min] * 1e12}]]
write_db $out_dir/$stage.odb
