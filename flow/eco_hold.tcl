source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/vt.tcl

# The top's last round: threshold swaps for hold on eco_drive's routed database, which
# change no wire. eco_drive's hold step runs before its clock leaf splits and its route,
# and on T27 its own reading after them put two func paths at FF under 0 ps, the scan
# link from slice_desc_data[570] into [575] at -2.8 ps and a merge FIFO entry at
# -1.3 ps.
set stage eco_hold
set input $::env(HOLD_INPUT)
read_db $out_dir/$input.odb

# Swaps for setup that the input round lists and its database leaves out (eco_leaf
# applies eco_drive's and lists none). The port
# paths' delay cells are dont_touch, which bars a change of master but not a swap of
# threshold, so the mark is lifted for the swap.
set block [ord::get_db_block]
set channel [open $out_dir/reports/$input.setup_swaps.tsv]
foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
        lassign [split $line \t] name master
        set inst [$block findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $held
    }
}
close $channel
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$input.spef
}
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing ${stage}_before

# Sign-off read hold 3.7 ps under eco_drive's reading on T25 (+2.4 against +6.1 ps),
# so the floor is 5 ps. Setup through a swapped cell keeps eco_drive's margins.
set hold_floor 5.0                      ;# ps, both corners, func and shift
set vt_setup_margin 4.0                 ;# ps, slow corner, func
set shift_setup_margin 50.0             ;# ps, slow corner, shift
set locations [cell_snapshot]

# Hold in shift is read in a session of its own, eco_drive's, on the database as it
# stands.
proc shift_hold_paths {} {
    global out_dir stage input hold_floor
    set snapshot $out_dir/$stage.shift.odb
    write_db $snapshot
    set tsv $out_dir/reports/$stage.shift_hold.tsv
    exec env DRIVE_DB=$snapshot DRIVE_SPEF=$out_dir/$input.spef DRIVE_SHIFT_TSV=$tsv \
        DRIVE_HOLD_FLOOR=$hold_floor openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        flow/eco_drive_shift.tcl >> $out_dir/logs/$stage.shift.log 2>@1
    file delete $snapshot
    set paths {}
    set channel [open $tsv]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line ne ""} {
            lappend paths [split $line \t]
        }
    }
    close $channel
    return $paths
}

# A cell of the path takes one slower flavour where setup through it keeps its margin.
# The launching flop may step too, where setup at its own data pins keeps the margin,
# since a scan link from a flop's output straight into the next flop has no other cell.
proc step_slower {inst shift_setup} {
    global vt_order vt_setup_margin shift_setup_margin
    set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
    if {![swappable $inst $flop] || $shift_setup < $shift_setup_margin} {
        return 0
    }
    lassign [vt_of [[$inst getMaster] getName]] stem vt
    set index [lsearch -exact $vt_order $vt]
    if {$index == 0} {
        return 0
    }
    set setup_before [through_slack $inst max]
    swap_vt $inst [lindex $vt_order [expr {$index - 1}]]
    set setup_after [through_slack $inst max]
    set keep [expr {$setup_after >= $vt_setup_margin || $setup_after >= $setup_before}]
    if {$keep && $flop} {
        lassign [flop_pin_slacks $inst] pin_setup pin_hold
        set keep [expr {$pin_setup >= $vt_setup_margin && $pin_hold >= 0.0}]
    }
    if {$keep} {
        return 1
    }
    swap_vt $inst $vt
    return 0
}

# HOLD
set hold_swaps 0
set hold_left {}
for {set pass 0} {$pass < 4} {incr pass} {
    set progress 0
    set hold_left {}
    foreach corner {fast slow} {
        foreach {endpoint insts} [collect_paths min $corner $hold_floor] {
            set stepped 0
            foreach inst $insts {
                if {[step_slower $inst 1e9]} {
                    incr hold_swaps
                    incr progress
                    set stepped 1
                    break
                }
            }
            if {!$stepped} {
                lappend hold_left [format "%s (func, %s, %.2f ps)" [get_full_name $endpoint] $corner \
                    [endpoint_slack $endpoint min]]
            }
        }
    }
    foreach path [shift_hold_paths] {
        lassign $path name corner slack cells
        set stepped 0
        foreach {inst_name shift_setup} $cells {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [step_slower $inst $shift_setup]} {
                incr hold_swaps
                incr progress
                set stepped 1
                break
            }
        }
        if {!$stepped} {
            lappend hold_left [format "%s (shift, %s, %.2f ps)" $name $corner $slack]
        }
    }
    if {$progress == 0} {
        break
    }
}
append_report repair.txt [format "%s: %d threshold swaps for hold under %.1f ps, %d endpoints left" \
    $stage $hold_swaps $hold_floor [llength $hold_left]]
foreach line $hold_left {
    append_report repair.txt "$stage: hold under the floor at $line"
}
append_report repair.txt "$stage: [cells_changed $locations] cells swapped"

write_db $out_dir/$stage.odb.tmp
file copy -force $out_dir/$input.spef $out_dir/$stage.spef
report_stage_timing $stage
report_hold_buffers $stage
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
