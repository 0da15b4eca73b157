source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/clock_tree.tcl
source flow/lib/stage_reports.tcl
source flow/lib/repair.tcl
source flow/lib/close.tcl
source flow/lib/vt.tcl

# A last round on the routed database that changes no wire: cells on the paths that
# still miss swap threshold voltage, which the three flavours of the library allow in
# place, since each size has one layout in all three. The parasitics of the round
# before stay exact, so this round's slack is what sign-off reads, within the gap of
# the two tools' delay calculation.
set stage eco_vt
set input $::env(VT_INPUT)
read_db $out_dir/$input.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
set ::env(SDC_FILES) constraints/$level/func.sdc
read_constraints
apply_dont_use
set block [ord::get_db_block]
read_spef $out_dir/$input.spef
# The reference registers are chosen again on the extracted parasitics, and only
# those choices are kept for flat_offsets below.
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing ${stage}_before

# Hold in shift at the functional input ports' sinks, read in a session of its own.
set trim_ports {tap_valid* tap_desc* cfg_valid cfg_data* rpt_ready}
set shift_tsv $out_dir/reports/$stage.shift_hold.tsv
exec env VT_DB=$out_dir/$input.odb VT_SPEF=$out_dir/$input.spef VT_SHIFT_TSV=$shift_tsv VT_PORTS=$trim_ports \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_vt_shift.tcl \
    > $out_dir/logs/$stage.shift.log 2>@1
set shift_hold {}
set channel [open $shift_tsv]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name slow fast
    dict set shift_hold $name [dict create slow $slow fast $fast]
}
close $channel
set shift_flat [dict get $shift_hold flat]

# Setup is taken to a margin at the slow corner and hold kept above a floor at the
# fast one, for every path through a swapped cell. The setup margin covers the gap
# between this round's delay calculation and sign-off's seen on the routed top (3.4
# ps on the slices' record outputs into the merge). The floor covers that gap too and
# the flat reading of the paths from the slices, which the flat timing check read
# 4.3 ps worse than the top alone on the sixth pass (a slice's record output into
# the merge's FIFO at the fast corner).
set vt_setup_margin 4.0                 ;# ps, slow corner
set vt_hold_floor 8.0                   ;# ps, fast corner

# CLOCK LEAVES
# After the last route, one strip flop's clock pin read 60.02 ps at TT at sign-off,
# against 60 ps, on a leaf that the clock round had sized for 55 ps at SS. A leaf whose
# worst sink is over that at SS takes the SLVT flavour of its size, which drives the
# same wires harder and needs no new route. The swaps below then see its sinks' new
# arrival.
set leaf_slew_limit 55.0                ;# ps, slow corner
set swapped_leaves 0
foreach inst [$block getInsts] {
    if {![regexp {_tree(_[01])*_buffer$} [$inst getName]]} {
        continue
    }
    lassign [vt_of [[$inst getMaster] getName]] stem vt
    if {$stem eq "" || $vt eq "SL" || [worst_load_slew [[$inst findITerm Y] getNet]] <= $leaf_slew_limit} {
        continue
    }
    swap_vt $inst SL
    incr swapped_leaves
}
append_report repair.txt "$stage: $swapped_leaves clock leaves made SLVT for slew"

# SIGNAL SLEW
# After eco_trim's route, one wire's far load read 331 ps at SS on a trial, against
# 320 ps, past the repeaters that the round had placed from the global route. The
# driver of a signal net over 95% of the limit at SS takes the SLVT flavour of its
# size in the same way.
set signal_slew_limit [expr {0.95 * 320.0}] ;# ps, slow corner
set swapped_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [worst_load_slew $net] <= $signal_slew_limit} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![swappable [$driver getInst]]} {
        continue
    }
    lassign [vt_of [[[$driver getInst] getMaster] getName]] stem vt
    if {$vt ne "SL"} {
        swap_vt [$driver getInst] SL
        incr swapped_drivers
    }
}
append_report repair.txt "$stage: $swapped_drivers signal drivers made SLVT for slew"

# The leaves' swaps move their flops' clock arrival, and the port budgets count from
# the registers' mean arrival, so the reference registers are chosen again before
# the swaps for setup and hold. On the ninth pass, with 32 leaves swapped and the
# budgets of the round's first reading kept for the swaps, a new reading after them
# put the descriptor edge register of tap_desc[592] at -1.8 ps (+0.4 ps before the
# round).
read_spef $out_dir/$input.spef
array unset ::clock_arrival::chosen
read_constraints
report_stage_timing ${stage}_leaves

# OUTPUT PORTS
# An output's budget counts from the registers' mean arrival, which the flat timing
# check takes over the slices' registers as well: flat_offsets puts that mean 37.8
# ps earlier at SS than the top's own (eco_trim's reading on the seventh pass), and
# the check read rpt_data[48] 22.4 ps worse than sign-off of the top alone (-2.6
# against +19.8 ps). Outputs take setup to the margin plus that offset here, with
# eco_trim's flat_credit of 4 ps back, as it reads the inputs.
set func_flat [flat_offsets core_clk]
set output_setup_margin [expr {$vt_setup_margin - min(0.0, [dict get $func_flat slow]) - 4.0}]
append_report repair.txt [format "%s: outputs taken to %.1f ps of setup at slow (flat offset %.1f ps)" \
    $stage $output_setup_margin [dict get $func_flat slow]]

proc setup_margin_of {endpoint} {
    global vt_setup_margin output_setup_margin
    if {[get_property $endpoint is_port]} {
        return [expr {max($vt_setup_margin, $output_setup_margin)}]
    }
    return $vt_setup_margin
}

# SETUP
# Each endpoint under its margin takes faster flavours on its worst path, the stage
# with the largest delay first, one step at a time, while hold through the cell stays
# above the floor or no worse than before. A capturing flop steps last, once no cell of
# its path has a faster flavour left: on the tenth pass the descriptor port path of
# tap_desc[371] (two hold buffers, the input buffer and three port delay cells, all
# SLVT) read -0.6 ps here and -0.9 ps in sign-off, and its edge register in SLVT gains
# 3.0 ps of setup time with hold at its pin 0.3 ps better. The flop keeps the step
# only where hold through its outputs and at its own pins keeps the floor or gets no
# worse.
set swaps 0
set capture_swaps 0
set reverted 0
for {set pass 0} {$pass < 6} {incr pass} {
    set paths [concat [collect_paths max slow $vt_setup_margin] \
        [collect_paths max slow [expr {max($vt_setup_margin, $output_setup_margin)}] [all_outputs]]]
    if {[llength $paths] == 0} {
        break
    }
    set progress 0
    foreach {endpoint insts} $paths {
        foreach inst $insts {
            if {[endpoint_slack $endpoint max] >= [setup_margin_of $endpoint]} {
                break
            }
            if {![swappable $inst]} {
                continue
            }
            lassign [vt_of [[$inst getMaster] getName]] stem vt
            set index [lsearch -exact $vt_order $vt]
            if {$index == [llength $vt_order] - 1} {
                continue
            }
            set hold_before [through_slack $inst min]
            swap_vt $inst [lindex $vt_order [expr {$index + 1}]]
            set hold_after [through_slack $inst min]
            if {$hold_after < $vt_hold_floor && $hold_after < $hold_before} {
                swap_vt $inst $vt
                incr reverted
            } else {
                incr swaps
                incr progress
            }
        }
        if {[endpoint_slack $endpoint max] >= [setup_margin_of $endpoint] || [get_property $endpoint is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || ![swappable $inst 1]} {
            continue
        }
        lassign [vt_of [[$inst getMaster] getName]] stem vt
        set index [lsearch -exact $vt_order $vt]
        if {$index == [llength $vt_order] - 1} {
            continue
        }
        set setup_before [endpoint_slack $endpoint max]
        set hold_before [through_slack $inst min]
        lassign [flop_pin_slacks $inst] pin_setup_before pin_hold_before
        swap_vt $inst [lindex $vt_order [expr {$index + 1}]]
        set hold_after [through_slack $inst min]
        lassign [flop_pin_slacks $inst] pin_setup_after pin_hold_after
        if {[endpoint_slack $endpoint max] > $setup_before
            && ($hold_after >= $vt_hold_floor || $hold_after >= $hold_before)
            && ($pin_hold_after >= $vt_hold_floor || $pin_hold_after >= $pin_hold_before)} {
            incr swaps
            incr capture_swaps
            incr progress
        } else {
            swap_vt $inst $vt
            incr reverted
        }
    }
    if {$progress == 0} {
        break
    }
}
append_report repair.txt "$stage: $swaps threshold swaps for setup ($capture_swaps of capturing flops), $reverted taken back for hold"

# CAPTURE LEAVES
# When eco_wire moves a leaf's far sinks to a sibling, the leaf keeps its flavour and
# drives the sinks that stay with less load, so their clock comes earlier. On the
# eleventh pass the strip leaf that gave 23 sinks away left its descriptor edge
# register edge_desc_q[385] at -2.6 ps here, with its port path and the flop SLVT.
# A flop still under the setup margin takes the next slower flavour on its clock leaf,
# kept only where the leaf's slew stays under leaf_slew_limit at SS, the worst setup
# over the leaf's flops (at their pins and through their outputs) gets better, and
# the worst hold over them keeps the floor or gets no worse.
proc leaf_flops {leaf} {
    set flops {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    return $flops
}
proc leaf_slacks {leaf} {
    set setup 1e9
    set hold 1e9
    foreach flop [leaf_flops $leaf] {
        lassign [flop_pin_slacks $flop] pin_setup pin_hold
        set setup [expr {min($setup, $pin_setup, [through_slack $flop max])}]
        set hold [expr {min($hold, $pin_hold, [through_slack $flop min])}]
    }
    return [list $setup $hold]
}
set leaf_steps 0
set tried_leaves {}
foreach {endpoint insts} [collect_paths max slow $vt_setup_margin] {
    if {[get_property $endpoint is_port]} {
        continue
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set clock_iterm [$flop findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$clock_iterm getNet]]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {![regexp {_tree(_[01])*_buffer$} [$leaf getName]] || [dict exists $tried_leaves [$leaf getName]]} {
        continue
    }
    dict set tried_leaves [$leaf getName] 1
    lassign [vt_of [[$leaf getMaster] getName]] stem vt
    set index [lsearch -exact $vt_order $vt]
    if {$stem eq "" || $index <= 0} {
        continue
    }
    lassign [leaf_slacks $leaf] setup_before hold_before
    swap_vt $leaf [lindex $vt_order [expr {$index - 1}]]
    lassign [leaf_slacks $leaf] setup_after hold_after
    if {[worst_load_slew [[$leaf findITerm Y] getNet]] <= $leaf_slew_limit && $setup_after > $setup_before
        && ($hold_after >= $vt_hold_floor || $hold_after >= $hold_before)} {
        incr leaf_steps
        append_report repair.txt [format "%s: clock leaf %s to %s, setup over its flops %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $stage [$leaf getName] [lindex $vt_order [expr {$index - 1}]] $setup_before $setup_after $hold_before $hold_after]
    } else {
        swap_vt $leaf $vt
    }
}
append_report repair.txt "$stage: $leaf_steps clock leaves stepped slower for setup"

# PORT SINKS, AS FLAT TIMING READS THEM
# eco_trim sets each functional input's delay cells for hold in func and shift,
# alone and flat, before the last route; that route moved them, and the flat check
# read the descriptor edge registers at -0.3 ps at FF in func and -3.0 ps in shift
# on the eighth pass's first build. Here each sink under port_flat_floor in any of
# those four readings at either corner takes slower flavours on the delay cells and
# buffers that drive only the next cell of its path, one step at a time, nearest the
# pin first, while its setup at SS keeps the margin. The flat terms use the offsets as read, with no credit back.
set port_flat_floor 3.0                 ;# ps
set shift_offset {}
set port_sinks {}
foreach port [get_ports $trim_ports] {
    foreach iterm [port_endpoints [get_full_name $port]] {
        set pin [sta_pin $iterm]
        set name [get_full_name $pin]
        if {![dict exists $shift_hold $name]} {
            error "$stage: no shift hold read for $name"
        }
        foreach corner {slow fast} {
            dict set shift_offset $name $corner \
                [expr {[corner_slack $pin min $corner] - [dict get $shift_hold $name $corner]}]
        }
        lappend port_sinks $pin
    }
}
proc sink_flat_hold {pin} {
    global shift_offset func_flat shift_flat
    set name [get_full_name $pin]
    set hold 1e9
    foreach corner {slow fast} {
        set func_hold [corner_slack $pin min $corner]
        set shift_hold [expr {$func_hold - [dict get $shift_offset $name $corner]}]
        set hold [expr {min($hold, $func_hold, $shift_hold, $func_hold + [dict get $func_flat $corner],
            $shift_hold + [dict get $shift_flat $corner])}]
    }
    return $hold
}
set port_swaps 0
set port_short {}
foreach pin $port_sinks {
    if {[sink_flat_hold $pin] >= $port_flat_floor} {
        continue
    }
    set stepped 1
    while {$stepped && [sink_flat_hold $pin] < $port_flat_floor} {
        set stepped 0
        foreach inst [chain_insts $pin] {
            set loads 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads != 1} {
                break
            }
            lassign [vt_of [[$inst getMaster] getName]] stem vt
            set index [lsearch -exact $vt_order $vt]
            if {$stem eq "" || $index <= 0} {
                continue
            }
            set before [sink_flat_hold $pin]
            swap_vt $inst [lindex $vt_order [expr {$index - 1}]]
            if {[corner_slack $pin max slow] < $vt_setup_margin || [sink_flat_hold $pin] <= $before} {
                swap_vt $inst $vt
                continue
            }
            incr port_swaps
            set stepped 1
            break
        }
    }
    if {[sink_flat_hold $pin] < $port_flat_floor} {
        lappend port_short [format "%s %.1f ps flat, setup %.1f ps" [get_full_name $pin] [sink_flat_hold $pin] \
            [corner_slack $pin max slow]]
    }
}
append_report repair.txt [format "%s: shift flat offsets %.1f / %.1f ps; %d port sinks, %d slower swaps for flat hold, %d left under %.0f ps" \
    $stage [dict get $shift_flat slow] [dict get $shift_flat fast] [llength $port_sinks] $port_swaps [llength $port_short] $port_flat_floor]
foreach line $port_short {
    append_report repair.txt "$stage: port sink $line"
}

# HOLD
# Each endpoint under the floor at the fast corner takes slower flavours on its
# worst path, while setup through the cell keeps the margin or gets no worse. The
# launching flop may step too, since a chain's path from one flop to the next one's
# scan input often has no other cell: on the ninth pass eco_wire's route left
# edge_desc_q[357] into edge_desc_q[349]'s scan input at -1.6 ps at FF, the two flops
# on leaves 43 ps apart. A flop keeps a step only where setup through it and at its
# own data pins keeps the margin or gets no worse, and hold at its own pins keeps the
# floor or gets no worse.
set swaps 0
set flop_swaps 0
set reverted 0
for {set pass 0} {$pass < 6} {incr pass} {
    set paths [collect_paths min fast $vt_hold_floor]
    if {[llength $paths] == 0} {
        break
    }
    set progress 0
    foreach {endpoint insts} $paths {
        foreach inst $insts {
            if {[endpoint_slack $endpoint min] >= $vt_hold_floor} {
                break
            }
            if {![swappable $inst 1]} {
                continue
            }
            lassign [vt_of [[$inst getMaster] getName]] stem vt
            set index [lsearch -exact $vt_order $vt]
            if {$index == 0} {
                continue
            }
            set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
            set setup_before [through_slack $inst max]
            if {$flop} {
                lassign [flop_pin_slacks $inst] pin_setup_before pin_hold_before
            }
            swap_vt $inst [lindex $vt_order [expr {$index - 1}]]
            set setup_after [through_slack $inst max]
            set keep [expr {$setup_after >= $vt_setup_margin || $setup_after >= $setup_before}]
            if {$flop && $keep} {
                lassign [flop_pin_slacks $inst] pin_setup_after pin_hold_after
                set keep [expr {($pin_setup_after >= $vt_setup_margin || $pin_setup_after >= $pin_setup_before)
                    && ($pin_hold_after >= $vt_hold_floor || $pin_hold_after >= $pin_hold_before)}]
            }
            if {!$keep} {
                swap_vt $inst $vt
                incr reverted
            } else {
                incr swaps
                incr flop_swaps $flop
                incr progress
            }
        }
    }
    if {$progress == 0} {
        break
    }
}
append_report repair.txt "$stage: $swaps threshold swaps for hold ($flop_swaps of flops), $reverted taken back for setup"

# The worst slack that the session keeps across the swaps read -561 ps on a trial
# where every path passed in a fresh session, so the report follows a new read of the
# parasitics and constraints.
write_db $out_dir/$stage.odb.tmp
file copy -force $out_dir/$input.spef $out_dir/$stage.spef
read_spef $out_dir/$stage.spef
read_constraints
report_stage_timing $stage
report_hold_buffers $stage
file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
