source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl

read_db $out_dir/cts.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
apply_dont_use
set_wire_rc -clock -layer M5
file delete -force $out_dir/reports/route.txt

# GLOBAL ROUTE
# Every layer keeps three quarters of its tracks for global routing, as in the
# platform's own flow, which leaves the detailed router room for pin access.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# The router stops with an error while any overflow is left.
append_report route.txt "global route: no overflow"
estimate_parasitics -global_routing
report_stage_timing groute
report_tree groute
report_regfile_lead groute

# REPAIR ON ROUTED ESTIMATES
# Each change is legalized and its nets routed again before the next. Setup is
# repaired to a margin, since these estimates read up to 20 ps better than extraction
# on the slice's sum paths. Hold was repaired after the tree.
set routed_setup_margin 20              ;# ps
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize {60 40}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_design.rpt

# Buffer removal is left out, since it would take back the tree's hold repair.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
legalize {60 40}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing groute_repair
report_stage_cells groute_repair
report_hold_buffers groute_repair

# GATE
# Detailed routing is the longest stage, so it starts only from a global route that
# nearly meets setup. The descriptor ports' delay cells are held from here on, so
# repair here can only size the cells ahead of them, and the routed ECO rounds took
# the third pass's top from -40 ps to +1.1 ps at sign-off. Hold misses are left to the
# ECO rounds on extracted parasitics, so the hold gate stops only a tree that has gone
# wrong. The top's hold read 24 ps worse here than on placement estimates in the
# second pass, and 50 ps worse in the third with no hold margin after the tree.
set setup_gate -50.0                    ;# ps
set hold_gate -100.0
set setup [expr {[sta::worst_slack_scene slow max] * 1e12}]
set hold [expr {[sta::worst_slack_scene fast min] * 1e12}]
if {$setup < $setup_gate || $hold < $hold_gate} {
    error [format "global route misses timing: setup %.1f ps (gate %.0f), hold %.1f ps (gate %.0f)" \
        $setup $setup_gate $hold $hold_gate]
}

write_db $out_dir/groute.odb.tmp
file rename -force $out_dir/groute.odb.tmp $out_dir/groute.odb
