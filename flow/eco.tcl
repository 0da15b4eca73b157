source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl

# One mode a session, since the modes' constraints cannot be unloaded: shift first,
# for the hold of the chains and their scan ports, which the flow's functional
# constraints leave out, then func for setup, and one routing pass for both. A last
# round in func repairs the setup that the second route left, and passes the
# database on unchanged where setup is met.
set mode $::env(ECO_MODE)
set stage eco_$mode
set input [dict get {shift route func eco_shift setup eco_func} $mode]
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/[expr {$mode eq "setup" ? "func" : $mode}].sdc
set block [ord::get_db_block]

# The slice's timing model has no arcs to its scan outputs, so in shift the chains
# that only pass through the top end unconstrained at the top's scan outputs. Those
# ports are let through here and stay open at sign-off. Any other problem stops.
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
        if {$mode ne "shift" || $source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} {
            error $message
        }
        incr passed_through
    }
    puts "$passed_through scan outputs driven straight by a hardened block are unconstrained"
}
apply_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# PARASITICS
# Nets that the shift round changed have no wires yet and are extracted as pins only.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.before.spef
read_spef $out_dir/$stage.before.spef
report_stage_timing ${stage}_before
if {$mode eq "setup" && [sta::worst_slack_scene slow max] >= 0} {
    puts "$stage: setup met, database unchanged"
    append_report repair.txt "$stage: setup met, database unchanged"
    file copy -force $out_dir/$input.odb $out_dir/$stage.odb
    file copy -force $out_dir/$input.spef $out_dir/$stage.spef
    exit
}

# REPAIR
# The global route follows each change, so that a moved or new cell's nets get new
# guides and the rest keep theirs. Only cells that the repair adds or resizes move,
# with their neighbours.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10
}
# Buffer removal is left out, because the buffers on these paths are the tree's hold
# repair, and on the top it crashed in the resizer (signal 11 in stitchTrees).
if {$mode in {func setup}} {
    repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal
}
repair_hold $hold_margin
legalize {20 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
global_connect
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name]
        || [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
puts "$stage: $changed cells added, resized or moved"
append_report repair.txt "$stage: $changed cells added, resized or moved"

# ROUTE
# A detailed route over the existing wires of the whole block ran into hundreds of
# thousands of markers, and a fresh global route of every net cost the top 42 ps of
# setup. So the signal wires are removed and the router follows the guides, which
# are unchanged for every net that the repair left alone.
if {$mode in {func setup}} {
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
write_db $out_dir/$stage.odb.tmp

# TIMING
if {$mode in {func setup}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$stage.spef
    read_spef $out_dir/$stage.spef
} else {
    estimate_parasitics -placement
}
report_stage_timing $stage
report_hold_buffers $stage
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
