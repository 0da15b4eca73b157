source flow/lib/load.tcl
source flow/lib/reports.tcl

read_db $out_dir/floorplan.odb
read_timing_libraries {slow fast}
read_constraints
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# The register files' clock pins get their own early branch in the tree. Until then
# the lead is a latency on those pins: the early arrival (setup capture) takes the
# slow corner's lead and the late arrival (hold capture) the fast corner's, so that
# repair sees both checks as they will be.
set regfiles [get_cells -quiet -hierarchical -filter "ref_name == $regfile_master"]
if {[llength $regfiles] > 0} {
    lassign $macro_clock_lead slow_lead fast_lead
    set macro_clocks [get_pins -of_objects $regfiles -filter "is_clock"]
    set_clock_latency -min -$slow_lead $macro_clocks
    set_clock_latency -max -$fast_lead $macro_clocks
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage_timing place_global

# The detailed placer reads a partial blockage as a full one and would empty the
# macro channels, so the channel limits serve global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 [get_lib_pins */$tie_high_cell/H]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_low_cell/L]
repair_design -slew_margin 10 -cap_margin 10
legalize {60 40}
estimate_parasitics -placement
report_stage_timing place_design

# SETUP REPAIR
# Hold is left to the stage after the clock tree, where the clock arrivals are real.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
legalize {60 40}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_timing place
report_stage_cells place

write_db $out_dir/place.odb.tmp
file rename -force $out_dir/place.odb.tmp $out_dir/place.odb
