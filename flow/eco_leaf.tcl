source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/vt.tcl

# The clock leaves' slew at the typical corner on eco_drive's route. eco_drive reads
# the leaves before its route of every wire, and that route can lengthen a leaf's path
# to its far sinks. On T29 the leaf strip_clock_tree_0_1_1_1_0, a BUFx8 with 46
# descriptor registers within 6 um of it at the die's south edge, read 37.4 ps at its
# worst pin on eco_vt's route and 66.5 ps on eco_drive's, where the wire from the
# driver to the farthest sink had 1,368 ohm against 436: 22 pins over the 60 ps bound
# at TT in sign-off (TS29). The round routes the nets of such leaves again from their
# guides, with every other wire kept, and changes no cell.
set stage eco_leaf
set input $::env(LEAF_INPUT)
read_db $out_dir/$input.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# eco_drive's swaps for setup after its route, which its database leaves out, are
# applied here, so that this round's database carries them. The port paths' delay
# cells are dont_touch, which bars a change of master but not a swap of threshold, so
# the mark is lifted for the swap.
proc apply_swaps {tsv} {
    set block [ord::get_db_block]
    set count 0
    set channel [open $tsv]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] name master
        set inst [$block findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $held
        incr count
    }
    close $channel
    return $count
}
set swaps [apply_swaps $out_dir/reports/$input.setup_swaps.tsv]
append_report repair.txt "$stage: $swaps threshold swaps of $input for setup applied"

# Clock pins over the target at the typical corner, read in eco_drive's session of
# its own on the database and parasitics as they stand. The flow's reading agreed
# with sign-off's to 0.01 ps on T25, so the target sits 2 ps under the bound.
set leaf_slew_target 58.0               ;# ps, typical corner, against 60
proc leaf_pins {db spef tsv} {
    global out_dir stage leaf_slew_target
    exec env DRIVE_DB=$db DRIVE_SPEF=$spef DRIVE_CLOCK_TSV=$tsv DRIVE_CLOCK_SLEW=$leaf_slew_target \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        flow/eco_drive_clock.tcl >> $out_dir/logs/$stage.clock.log 2>@1
    set pins {}
    set channel [open $tsv]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line ne ""} {
            lappend pins [split $line \t]
        }
    }
    close $channel
    return $pins
}

set leaves {}
foreach entry [leaf_pins $out_dir/$input.odb $out_dir/$input.spef $out_dir/reports/$stage.before.tsv] {
    lassign $entry pin slew driver_name
    append_report repair.txt [format "%s: clock pin %s at %.1f ps at typical, leaf %s" $stage $pin $slew $driver_name]
    if {[lsearch -exact $leaves $driver_name] < 0} {
        lappend leaves $driver_name
    }
}

if {[llength $leaves] > 0} {
    foreach name $leaves {
        set net [[[$block findInst $name] findITerm Y] getNet]
        if {[llength [$net getGuides]] == 0} {
            error "$stage: net [$net getName] of leaf $name has no guides"
        }
        odb::dbWire_destroy [$net getWire]
        append_report repair.txt "$stage: net [$net getName] of leaf $name routed again, [llength [$net getITerms]] pins"
    }
    foreach report [glob -nocomplain $out_dir/reports/${stage}_drc.rpt*] {
        file delete $report
    }
    detailed_route -output_drc $out_dir/reports/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set violations 0
    if {[file exists $out_dir/reports/${stage}_drc.rpt]} {
        set channel [open $out_dir/reports/${stage}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    append_report route.txt "$stage detailed route: $violations violations"
    if {$violations > 0} {
        write_db $out_dir/${stage}_violations.odb
        error "$stage: $violations violations after the route"
    }
}

# The database is written before the extraction, which drops the router's patches.
write_db $out_dir/$stage.odb.tmp
if {[llength $leaves] > 0} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$stage.spef
} else {
    file copy -force $out_dir/$input.spef $out_dir/$stage.spef
}
set left [leaf_pins $out_dir/$stage.odb.tmp $out_dir/$stage.spef $out_dir/reports/$stage.after.tsv]
foreach entry $left {
    lassign $entry pin slew driver_name
    append_report repair.txt [format "%s: clock pin %s still at %.1f ps at typical, leaf %s" $stage $pin $slew $driver_name]
}
append_report repair.txt "$stage: [llength $leaves] leaves routed again, [llength $left] clock pins over $leaf_slew_target ps after"

# The swaps are in this database, so the list that eco_hold applies is empty.
close [open $out_dir/reports/$stage.setup_swaps.tsv w]

read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$stage.spef
}
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing $stage
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
