source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl

read_db $out_dir/stitch.odb
read_timing_libraries {slow fast}
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
file delete -force $out_dir/reports/clock.txt $out_dir/reports/repair.txt

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6,
# and M5 (19 ohm/um) stands for it.
set_wire_rc -clock -layer M5

# CLOCK TREE
set mirror_after_repair 1
source flow/$level/clock.tcl
legalize {60 40}
estimate_parasitics -placement
report_tree tree
report_regfile_lead tree

# POST-TREE CONSTRAINTS
# Port budgets count from the flops' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_timing cts_tree

# TIMING REPAIR
# scan_en is left free here, so that the chains' shift paths on the same tree get
# hold repair too. Hold is repaired here only, to each level's margin, and what
# extraction finds after routing is left to the ECO rounds. Repair on routed
# estimates took the top two hours, since every buffer sent the global router back
# over its nets.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[info exists port_delay_ports]} {
    insert_port_delays $port_delay_ports
    estimate_parasitics -placement
}
repair_hold $hold_margin
if {[info exists port_delay_ports]} {
    keep_port_delays
}
set_case_analysis 0 [get_ports scan_en]
global_connect

legalize {60 40}
if {$mirror_after_repair} {
    optimize_mirroring
}
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts
report_stage_cells cts
report_tree cts
report_regfile_lead cts
report_hold_buffers cts

write_db $out_dir/cts.odb.tmp
file rename -force $out_dir/cts.odb.tmp $out_dir/cts.odb
