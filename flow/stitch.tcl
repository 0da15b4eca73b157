source flow/lib/load.tcl
source flow/lib/reports.tcl
source flow/lib/objects.tcl
source flow/lib/chains.tcl

read_db $out_dir/place.odb
read_timing_libraries {slow fast}
read_constraints
apply_dont_use

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SCAN ELEMENTS
# Each flop goes on a chain of its functional clock. The top's edge strip, below the
# hardened blocks, gets a tree of its own, so its flops also get chains of their own,
# and no hop runs between the strip's tree and the spine's.
set strip_top -1.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
        set bottom [expr {[[$inst getBBox] yMin] / double([$block getDefUnits])}]
        if {$strip_top < 0 || $bottom < $strip_top} {
            set strip_top $bottom
        }
    }
}
set synchronizer_patterns {*meta_q* *reset_sync*}
set flops {}
set elements_by_clock {}
set falling {}
set synchronizer {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set name [$inst getName]
    set sta_name [string map {\\ ""} $name]
    lappend flops $inst

    set clocks [get_property [get_pins $sta_name/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "$sta_name is clocked by [llength $clocks] clocks in the functional mode"
    }
    set group [get_name $clocks]
    if {[lindex [inst_centre $inst] 1] < $strip_top} {
        append group " strip"
    }
    dict lappend elements_by_clock $group [list $name {*}[inst_centre $inst]]

    # Yosys names a flop after its cell type, whose first polarity letter is the clock's.
    if {[regexp {\$_[A-Z]*DFF[A-Z]*_N} $name]} {
        dict set falling $name 1
    }
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern $name]} {
            dict set synchronizer $name 1
        }
    }
}

# A scan flop takes the chain on SI. A flop with an asynchronous clear sits behind
# the scan mux of its wrapper, whose scan input is tied low, so its D is 0 in shift
# and an AO21 beside it adds the chain. Any other flop gets a mux of its own.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set kind {}
foreach inst $flops {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set kind $name scan
    } elseif {[sta::pin_sim_logic_value [get_pins [string map {\\ ""} $name]/D]] eq "0"} {
        dict set kind $name wrapped
    } else {
        dict set kind $name plain
    }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# OWN CHAINS
# A chain of this level has a scan input that drives nothing yet. The other scan
# ports pass a hardened block's chains straight through.
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]
        && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]
set element_count [dict size $kind]
if {$chain_count == 0} {
    error "no free scan input for the $element_count flops"
}
puts "stitch: $element_count flops on $chain_count chains, by clock:\
    [dict map {clock elements} $elements_by_clock {llength $elements}]"

# CHAINS BY CLOCK AND PLACE
# Each functional clock gets chains in proportion to its flops, so that no chain
# crosses from one clock tree to another. The rest go to the largest clock.
set shares {}
set given 0
foreach clock [dict keys $elements_by_clock] {
    set share [expr {max(1, round(double($chain_count) * [llength [dict get $elements_by_clock $clock]] / $element_count))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
    [dict map {clock elements} $elements_by_clock {llength $elements}]] 0]
dict incr shares $largest [expr {$chain_count - $given}]

set clusters {}
dict for {clock elements} $elements_by_clock {
    lappend clusters {*}[split_chains $elements [dict get $shares $clock]]
}

# Clusters from west to east take the chains whose scan inputs lie from west to east.
set cluster_x {}
foreach cluster $clusters {
    lappend cluster_x [expr {[tcl::mathop::+ {*}[lmap element $cluster {lindex $element 1}]] / [llength $cluster]}]
}
set pin_x {}
foreach index $chains {
    lappend pin_x [list $index [lindex [bterm_centre [$block findBTerm "scan_in\[$index\]"]] 0]]
}
set chain_order [lmap pair [lsort -real -index 1 $pin_x] {lindex $pair 0}]
set cluster_order [lsort -real -indices $cluster_x]

# ORDER
# A falling-edge flop goes second, behind one rising-edge flop, so that its neighbours
# have half a period on each side and no scan port faces it. Last in its chain, the
# tdo flop launched scan_out[19] half a period before the strobe and missed the
# north edge's 1.6 ns budget by 272 ps. A chain never ends on a synchronizer, whose
# first stage would then reach a port.
set ordered {}
foreach index $chain_order position $cluster_order {
    set cluster [lindex $clusters $position]
    set start [bterm_centre [$block findBTerm "scan_in\[$index\]"]]
    set end [bterm_centre [$block findBTerm "scan_out\[$index\]"]]
    set path [order_chain $cluster $start $end]

    set rising {}
    set falling_elements {}
    foreach element $path {
        if {[dict exists $falling [lindex $element 0]]} {
            lappend falling_elements $element
        } else {
            lappend rising $element
        }
    }
    set path [concat [lrange $rising 0 0] $falling_elements [lrange $rising 1 end]]
    if {[dict exists $synchronizer [lindex $path end 0]]} {
        for {set position [expr {[llength $path] - 2}]} {$position >= 0} {incr position -1} {
            set name [lindex $path $position 0]
            if {![dict exists $synchronizer $name] && ![dict exists $falling $name]} {
                set moved [lindex $path $position]
                set path [concat [lreplace $path $position $position] [list $moved]]
                break
            }
        }
    }
    if {[dict exists $synchronizer [lindex $path end 0]]} {
        error "chain $index ends on the synchronizer [lindex $path end 0]"
    }
    dict set ordered $index $path
}

# SCAN MUXES
set scan_enable_pins {}
set inverted_enable NULL
set mux_count 0
proc chain_input {name} {
    global block kind scan_enable scan_enable_pins inverted_enable mux_count primary_vt
    set flop [$block findInst $name]
    if {[dict get $kind $name] eq "scan"} {
        lappend scan_enable_pins [$flop findITerm SE]
        return [$flop findITerm SI]
    }

    set data [$flop findITerm D]
    set data_net [$data getNet]
    set location [inst_centre $flop]
    set mux_net [odb::dbNet_create $block scan_mux_output_$mux_count]
    if {[dict get $kind $name] eq "wrapped"} {
        set mux [place_cell AO21x1_ASAP7_75t_$primary_vt scan_mux_$mux_count $location]
        [$mux findITerm B] connect $data_net
    } else {
        if {$inverted_enable eq "NULL"} {
            set inverted_enable [odb::dbNet_create $block scan_en_inverted]
            set inverter [place_cell INVx1_ASAP7_75t_$primary_vt scan_en_inverter $location]
            [$inverter findITerm A] connect $scan_enable
            [$inverter findITerm Y] connect $inverted_enable
            lappend scan_enable_pins [$inverter findITerm A]
        }
        set mux [place_cell AO22x1_ASAP7_75t_$primary_vt scan_mux_$mux_count $location]
        [$mux findITerm B1] connect $inverted_enable
        [$mux findITerm B2] connect $data_net
    }
    [$mux findITerm A1] connect $scan_enable
    lappend scan_enable_pins [$mux findITerm A1]
    $data disconnect
    $data connect $mux_net
    [$mux findITerm Y] connect $mux_net
    incr mux_count
    return [$mux findITerm A2]
}

# STITCH
set report [open $out_dir/reports/stitch.chains w]
dict for {index path} $ordered {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    set position 0
    foreach element $path {
        set name [lindex $element 0]
        [chain_input $name] connect $previous
        set output [[$block findInst $name] findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${index}_$position]
            $output connect $previous
        }
        incr position
    }

    # RTL ties the scan output low through the output buffer.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] has no output buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]
            && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }

    set start [bterm_centre $scan_in]
    set end [bterm_centre $scan_out]
    puts $report [format "chain %d: %d flops, %.0f um, %s to %s" $index [llength $path] \
        [chain_length_um $path $start $end] [lindex $path 0 0] [lindex $path end 0]]
}
close $report
puts "stitch: $mux_count scan muxes added"

# PORT AND ENABLE BUFFERS
foreach index $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$primary_vt -net [[$scan_in getNet] getName] \
        -location [bterm_centre $scan_in] -buffer_name scan_in_buffer_$index
}

# The flops' enables leave the port net, which keeps the block pins and the clock
# selects, and get a tree of their own from electrical repair.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -net scan_en \
    -load_pins [lmap iterm $scan_enable_pins {sta_pin $iterm}] \
    -location [bterm_centre [$block findBTerm scan_en]] -buffer_name scan_en_buffer \
    -net_name scan_en_flops
global_connect

# ELECTRICAL REPAIR AND LEGALIZATION
# test_mode reaches the slices and the clock and reset muxes across the die, and
# repair skips a net held by case analysis. It is let free for this repair, so that
# its net gets buffers like any other.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
legalize {60 40}
check_placement -verbose
estimate_parasitics -placement
report_stage_timing stitch
report_stage_cells stitch

# PORT WIRES OVER THE SLICES
# A pin at the north edge stands over a slice, where no cell can, and legalization
# takes the port's cell straight down across the slice to the spine. Repair on routed
# estimates then buffered such a wire at the pin, where its own legalization found no
# site (DPL-0036 in groute). So the nets of signal ports whose pin stands over a
# hardened block are kept from repair through eco_last, and eco_trim frees them for
# the rounds that place their repeaters off the slices.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set kept_nets 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"
        || [regexp {^(core_clk|scan_clk\[\d+\]|tck)$} $name]} {
        continue
    }
    lassign [bterm_centre $bterm] x y
    set x [expr {min(max($x * $dbu, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max($y * $dbu, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] in $hardened_blocks
            && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            [$bterm getNet] setDoNotTouch 1
            incr kept_nets
            break
        }
    }
}
puts "stitch: $kept_nets port nets over a hardened block kept from repair"

write_db $out_dir/stitch.odb.tmp
file rename -force $out_dir/stitch.odb.tmp $out_dir/stitch.odb
