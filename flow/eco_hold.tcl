source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl

# The top's last round, in shift, on the routed database of the func round before it.
# That round's delay stages on the clock leaves made the top's flops later, and the
# scan inputs into the merge FIFOs' chains missed hold at sign-off by up to 9.7 ps at
# the slow corner and 8.5 ps at the fast one (112 endpoints), which the func
# constraints do not time. Only hold is repaired here, and the block is routed again.
set stage eco_hold
read_db $out_dir/eco_close.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/shift.sdc
set block [ord::get_db_block]

# The slice's timing model has no arcs to its scan outputs, so the chains that only
# pass through the top end unconstrained at the top's scan outputs, as in the shift
# round of flow/eco.tcl. Any other problem stops.
if {[catch {read_constraints} message]} {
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
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.before.spef
read_spef $out_dir/$stage.before.spef
report_stage_timing ${stage}_before

# HOLD
# The same margin and area share as the func round before it.
set locations [cell_snapshot]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
global_route -start_incremental
repair_hold_within 5.0 0.078
legalize {20 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect
append_report repair.txt "$stage: [cells_changed $locations] cells added, resized or moved"

# ROUTE
route_from_guides $stage
write_db $out_dir/$stage.odb.tmp

# TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
read_spef $out_dir/$stage.spef
report_stage_timing $stage
report_hold_buffers $stage
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
