source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl

read_db $out_dir/$::env(FINAL_INPUT).odb

# FILL
# Fill cells carry only the rails, so the routed wires stay as they are. Each
# threshold voltage's implant needs fill of its own flavour beside it.
set fill_masters {}
foreach vt $vt_names {
    foreach size {FILLERxp5 FILLER} {
        lappend fill_masters ${size}_ASAP7_75t_[vt_tag $vt]
    }
}
filler_placement $fill_masters

# global_connect passes over held cells, which left the port delay cells' supply pins
# on no net, so they are released here, where no repair follows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
global_connect
check_placement -verbose

# The database and the DEF for streaming are written before extraction, which drops
# the router's patches.
write_def $out_dir/final.def.tmp
write_db $out_dir/final.odb.tmp

# FINAL TIMING AND FIGURES
read_timing_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_stage_timing final
report_stage_cells final
report_tree final
report_regfile_lead final
report_hold_buffers final

file rename -force $out_dir/final.def.tmp $out_dir/final.def
file rename -force $out_dir/final.odb.tmp $out_dir/final.odb
