set block [ord::get_db_block]
set dbu [$block getDefUnits]

# After the hold repair, optimize_mirroring flipped the orientation of one to five of
# the same six cells from run to run with the same stitch.odb and thread count, also on
# one thread, and every later stage followed that difference; the tree, repair and
# legalization before it repeat exactly. Mirroring is left out at this level so that
# a clean build gives the same top.
set mirror_after_repair 0

# SLICE CLOCK PINS
# Each group's clock mux drives the clock pins of its two slices, and group 0's mux
# the top's own flops as well. The slices leave the mux nets for the tree build and
# come back on a branch of their own for each group.
set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    dict lappend groups [[$iterm getNet] getName] $iterm
    $iterm disconnect
}
if {[dict size $groups] != 4} {
    error "slice clock pins hang on [dict size $groups] nets, expected one for each of 4 groups"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# SPINE AND STRIP
# The edge strip's flops lie under the south row, which a tree can reach only
# through the channels, so they get a tree of their own. A head buffer at group 0's
# mux starts each of the two trees, and the slice branches hang beside them.
set south_row [tcl::mathfunc::min {*}[lmap iterms [dict values $groups] {
    tcl::mathfunc::min {*}[lmap iterm $iterms {expr {[[[$iterm getInst] getBBox] yMin] / double($dbu)}}]
}]]
set flop_nets {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict incr flop_nets [[$clock_pin getNet] getName]
    }
}
set core_net ""
foreach net_name [dict keys $groups] {
    if {[dict exists $flop_nets $net_name]} {
        set core_net [$block findNet $net_name]
    }
}
if {$core_net eq ""} {
    error "no group mux drives the top's flops"
}
lassign [inst_centre [[driver_of $core_net] getInst]] mux_x mux_y

# The mux cell is weak, so a strong buffer beside it takes the top's flops.
set root_net [odb::dbNet_create $block core_clock_root]
set root [place_cell BUFx16f_ASAP7_75t_$primary_vt core_clock_root_buffer [list $mux_x $mux_y]]
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $root_net
set tree_pins {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set tree [expr {[lindex [inst_centre [$iterm getInst]] 1] < $south_row ? "strip" : "spine"}]
        if {$tree eq "strip" && [string match flag_* [[$iterm getInst] getName]]} {
            set tree flag
        }
        dict lappend tree_pins $tree $iterm
    }
}

# The strip's clock runs down the middle channel through repeaters to the strip's
# centre. Unbuffered, that wire alone took 35 ps at both corners, so the strip came
# out late at the fast corner once balanced at the slow one.
set strip_pitch 30.0                    ;# um
set strip_x [expr {[tcl::mathop::+ {*}[lmap iterm [dict get $tree_pins strip] {lindex [iterm_centre $iterm] 0}]] / [llength [dict get $tree_pins strip]]}]
set strip_y [expr {[tcl::mathop::+ {*}[lmap iterm [dict get $tree_pins strip] {lindex [iterm_centre $iterm] 1}]] / [llength [dict get $tree_pins strip]]}]
set strip_stages [expr {max(1, int(ceil(($mux_y - $strip_y) / $strip_pitch)))}]

# The last buffer of each chain stands at the centre of its own tree's sinks. At the
# strip's centre, the flag registers' two halves came out 30 ps apart.
proc tree_centre {iterms} {
    set xs [lmap iterm $iterms {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [iterm_centre $iterm] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set tree_heads {}
set fixed_buffers {}
# The strip's last stage is its own buffer, because the strip's tree is the deepest
# and sets the insertion of every other tree. Hung on the mux ahead of the root
# buffer, the chain slowed the weak mux for every tree by 40 ps at the slow corner.
# The flag registers in the strip drive the flag outputs, and they get a chain and a
# tree of their own, balanced apart from the strip's.
foreach tree {spine strip flag} {
    set location [list $mux_x $mux_y]
    set stages [expr {$tree eq "spine" ? 0 : $strip_stages - 1}]
    set previous $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set y [expr {$mux_y - ($mux_y - $strip_y) * $stage / $strip_stages}]
        set buffer [place_cell BUFx12_ASAP7_75t_$primary_vt ${tree}_clock_repeater_$stage [list $mux_x $y]]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${tree}_clock_drop_$stage]
        [$buffer findITerm Y] connect $previous
        lappend fixed_buffers $buffer
        if {$stage == 1} {
            dict set tree_heads $tree [$buffer findITerm A]
        }
        set location [tree_centre [dict get $tree_pins $tree]]
    }
    set buffer [place_cell BUFx12_ASAP7_75t_$primary_vt ${tree}_clock_buffer $location]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [odb::dbNet_create $block ${tree}_clock]
    lappend fixed_buffers $buffer
    if {![dict exists $tree_heads $tree]} {
        dict set tree_heads $tree [$buffer findITerm A]
    }
}
dict for {tree iterms} $tree_pins {
    set names {}
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [$block findNet ${tree}_clock]
        lappend names [string map {\\ ""} "[[$iterm getInst] getName]/CLK"]
    }
    dict set tree_pins $tree $names
}
legalize {60 40}
foreach buffer $fixed_buffers {
    $buffer setPlacementStatus FIRM
}

# TREES BY HALVES
# The spine and the strip are bands 20 um and 8 um tall across the block, and the
# test access port's flops lie along the spine. The tree builder's leaves in the strip
# reached 168 um and missed the 60 ps clock slew limit at TT, and its spine tree left
# the spine's flops 133 ps apart at the slow corner. These trees are built here
# instead. The sinks are halved along the longer side of their box until a group fits
# a leaf, with a buffer at the centre of each group, so that every sink is the same
# number of stages from the root and no leaf wire is longer than its group.
proc line_group {sinks level depth parent name} {
    global primary_vt
    set block [ord::get_db_block]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    if {$level == $depth} {
        set size [expr {[llength $sinks] > 12 ? "8" : "4"}]
    } else {
        set size [expr {$level < 2 ? "16f" : "12"}]
    }
    set buffer [place_cell BUFx${size}_ASAP7_75t_$primary_vt ${name}_buffer [list $x $y]]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    if {$level == $depth} {
        foreach sink $sinks {
            [lindex $sink 0] connect $output
        }
        return [list $buffer]
    }
    set sinks [split_order $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [list $buffer] \
        [line_group [lrange $sinks 0 [expr {$half - 1}]] [expr {$level + 1}] $depth $output ${name}_0] \
        [line_group [lrange $sinks $half end] [expr {$level + 1}] $depth $output ${name}_1]]
}

# Sinks in order along the longer side of their bounding box.
proc split_order {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
}

proc line_tree {net_name leaf_size {own_root 1}} {
    set net [[ord::get_db_block] findNet $net_name]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[iterm_centre $iterm]]
        }
    }
    set sinks [split_order $sinks]
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    set depth [expr {max(0, int(ceil(log(double([llength $sinks]) / $leaf_size) / log(2))))}]
    puts "line tree on $net_name: [llength $sinks] sinks, [expr {1 << $depth}] leaves"
    if {$own_root || $depth == 0} {
        return [line_group $sinks 0 $depth $net ${net_name}_tree]
    }
    set half [expr {[llength $sinks] / 2}]
    return [concat \
        [line_group [lrange $sinks 0 [expr {$half - 1}]] 1 $depth $net ${net_name}_tree_0] \
        [line_group [lrange $sinks $half end] 1 $depth $net ${net_name}_tree_1]]
}

# TREES
# The mux nets ahead of these trees get none, since the tree builder would balance
# them against the trees with chains of delay buffers and take no account of the
# slices.
set line_buffers [line_tree strip_clock 48 0]
lappend line_buffers {*}[line_tree flag_clock 12 0]
lappend line_buffers {*}[line_tree spine_clock 48 0]
# The test access port's flops are spread along the spine, where a leaf of 12 spanned
# 132 um and its clock pins reached 91 ps of slew at TT, so its leaves take 6.
dict for {net_name count} $flop_nets {
    if {$count > 10 && [$block findNet $net_name] ne $core_net} {
        lappend line_buffers {*}[line_tree $net_name 6]
    }
}
foreach net_name {spine_clock strip_clock flag_clock} {
    [$block findNet $net_name] setSigType CLOCK
}
legalize {60 40}
foreach buffer $line_buffers {
    $buffer setPlacementStatus FIRM
}

# SLICE BRANCHES
# A head buffer at the mux drives repeaters along the spine, and the last one stands
# between the clock pins of the group's two slices, which face each other across the
# spine.
set repeater_pitch 90.0                 ;# um
dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    lassign [inst_centre [[driver_of $net] getInst]] mux_x mux_y
    set column_x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [iterm_centre $iterm] 0}]] / [llength $pins]}]
    set column_y [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [iterm_centre $iterm] 1}]] / [llength $pins]}]
    set stages [expr {max(1, int(ceil(abs($column_x - $mux_x) / $repeater_pitch)))}]

    set group [expr {[dict size $tree_heads] - 2}]
    set previous $net
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set x [expr {$mux_x + ($column_x - $mux_x) * $stage / $stages}]
        set y [expr {$stage == $stages ? $column_y : $mux_y}]
        set buffer [place_cell BUFx16f_ASAP7_75t_$primary_vt slice_clock_buffer_${group}_$stage [list $x $y]]
        set output [odb::dbNet_create $block slice_clock_${group}_$stage]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        if {$stage == 0} {
            dict set tree_heads $net_name [$buffer findITerm A]
        }
        set previous $output
    }
    foreach iterm $pins {
        $iterm connect $previous
    }
}
legalize {60 40}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# A slice's flops see its clock pin's arrival plus the mean insertion that its views
# measured at each corner, late at the slow corner and early at the fast one. The
# timing model's latency arcs give the latest flop, and they came out 30 ps late at
# the slow corner while its views still carried the driving cell of the slice's own
# constraints. Delay stages go in at the head of each early tree until the spine's
# and the strip's flops and every group's slices agree.
proc slice_insertion {corner} {
    global block_libs
    set file [string map {.lib .insertion} [dict get $block_libs port_slice $corner]]
    set channel [open $file]
    lassign [read $channel] late early
    close $channel
    return [expr {$corner eq "slow" ? $late : $early}]
}

proc add_delay_stage {head name} {
    global primary_vt
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -net [[$head getNet] getName] \
        -load_pins [sta_pin $head] -location [iterm_centre $head] -buffer_name ${name}_buffer \
        -net_name $name
    return [[[driver_of [$head getNet]] getInst] findITerm A]
}

set slice_latency(max) [slice_insertion slow]
set slice_latency(min) [slice_insertion fast]
dict for {tree names} $tree_pins {
    dict set tree_pins $tree [get_pins $names]
}
proc tree_arrival {tree side} {
    global groups slice_latency tree_pins
    if {[dict exists $groups $tree]} {
        set pins [lmap iterm [dict get $groups $tree] {sta_pin $iterm}]
        return [expr {[mean_arrival $pins $side] + $slice_latency($side)}]
    }
    return [mean_arrival [dict get $tree_pins $tree] $side]
}

# Each corner has its own target, the latest tree there as built, and a tree's lag is
# counted in delay stages at each corner. Wire delay, which the fast corner does not
# shorten, differs between the trees, so no one balance fits both corners. A stage
# goes in where the mean of the two lags passes half a stage, or where a tree lags by
# more than three quarters of a stage at one corner and leads by less than that at
# the other. The targets stay fixed, so that a tree that passes one does not set off
# another round.
#
# The strip's edge registers are balanced with the rest. Held ahead of the spine for
# the descriptor ports' hold, the strip moved further ahead once routed (from 57 to
# about 95 ps at the slow corner), the top's skew reached 141 ps, and the lead, which
# the setup check takes at the slow corner, left the ports' setup 40 ps short. The
# ports now take their hold delay in delay cells after the tree.
set stage_delay(max) 26.0               ;# ps, a BUFx4 stage at the slow corner
set stage_delay(min) 14.0               ;# ps, at the fast corner
proc tree_targets {} {
    global tree_heads
    set targets {}
    foreach side {max min} {
        foreach tree [dict keys $tree_heads] {
            dict set targets $side $tree [tree_arrival $tree $side]
        }
    }
    return $targets
}

proc tree_lags {latest} {
    global tree_heads stage_delay
    set targets [tree_targets]
    set lags {}
    set report {}
    foreach tree [dict keys $tree_heads] {
        set corner_lags {}
        foreach side {max min} {
            lappend corner_lags [expr {([dict get $latest $side] - [dict get $targets $side $tree]) \
                / $stage_delay($side)}]
        }
        dict set lags $tree $corner_lags
        lappend report [format "%s %.1f/%.1f (%.2f/%.2f stages)" $tree [tree_arrival $tree max] \
            [tree_arrival $tree min] {*}$corner_lags]
    }
    puts "balance, slow/fast: [join $report ", "] ps"
    return $lags
}

set targets [tree_targets]
set latest [dict create max [tcl::mathfunc::max {*}[dict values [dict get $targets max]]] \
    min [tcl::mathfunc::max {*}[dict values [dict get $targets min]]]]
set delay_stages 0
for {set round 0} {$round < 40} {incr round} {
    set early [dict filter [tree_lags $latest] script {tree lag} {
        expr {[tcl::mathop::+ {*}$lag] / 2.0 > 0.5
            || ([tcl::mathfunc::max {*}$lag] > 0.75 && [tcl::mathfunc::min {*}$lag] > -0.75)}
    }]
    if {[dict size $early] == 0} {
        break
    }
    foreach tree [dict keys $early] {
        dict set tree_heads $tree [add_delay_stage [dict get $tree_heads $tree] clock_delay_$delay_stages]
        incr delay_stages
    }
    legalize {60 40}
    estimate_parasitics -placement
}
if {[dict size $early] > 0} {
    error "clock trees not balanced after $delay_stages delay stages"
}

# TEST ACCESS PORT
proc tree_root {pin} {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    while {1} {
        set driver [driver_of [$iterm getNet]]
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

set tap_flops [flop_clock_pins [get_clocks tck]]
set tap_root [tree_root [lindex $tap_flops 0]]
set tap_head {}
foreach iterm [[$tap_root getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tap_head $iterm
    }
}
if {[llength $tap_head] != 1} {
    error "the test access port's tree root drives [llength $tap_head] loads, expected one"
}
set tap_head [lindex $tap_head 0]

# FALLING-EDGE FLOPS
# The tdo flop took the falling edge from the mux output, ahead of the inverter that
# starts the port's tree, and so came out a whole insertion early. It moves behind an
# inverter of its own on the nearest leaf of that tree.
set leaf_drivers {}
foreach pin $tap_flops {
    set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
    dict set leaf_drivers [$net getName] [inst_centre [[driver_of $net] getInst]]
}
set falling_count 0
foreach iterm [[[[$tap_root getInst] findITerm A] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    set nearest [lindex [lsort -real -index 1 [lmap {net_name location} $leaf_drivers {
        list $net_name [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    }]] 0 0]
    set inverter [place_cell INVx2_ASAP7_75t_$primary_vt falling_clock_inverter_$falling_count [list $x $y]]
    set output [odb::dbNet_create $block falling_clock_$falling_count]
    [$inverter findITerm A] connect [$block findNet $nearest]
    [$inverter findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    incr falling_count
}
if {$falling_count == 0} {
    error "no falling-edge flop hangs ahead of the test access port's tree"
}
puts "test access port: $falling_count falling-edge flops moved onto the tree"
legalize {60 40}
estimate_parasitics -placement

# In shift the test access port takes scan_clk[0] through a mux of its own, and the
# top's flops take it through group 0's, so the two trees are compared from that port
# with shift's case analysis. Counted from each mux output, as before, the port's
# flops came out late in shift and missed hold by 89 ps from scan_in[19].
proc shift_arrivals {} {
    global tap_flops stage_delay
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    create_clock -name shift_probe -period 4000 [get_ports {scan_clk[0]}]
    set_propagated_clock [get_clocks shift_probe]
    set tap_names [lmap pin $tap_flops {get_full_name $pin}]
    set core_pins {}
    foreach pin [flop_clock_pins [get_clocks shift_probe]] {
        if {[get_full_name $pin] ni $tap_names} {
            lappend core_pins $pin
        }
    }
    set lag 0.0
    set report {}
    foreach side {max min} {
        set core [mean_arrival $core_pins $side]
        set tap [mean_arrival $tap_flops $side]
        set lag [expr {$lag + ($core - $tap) / $stage_delay($side) / 2.0}]
        lappend report [format "%.1f against %.1f" $tap $core]
    }
    delete_clock [get_clocks shift_probe]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "test access port in shift: %s ps at slow and fast, lag %.2f stages" [join $report " and "] $lag]
    return $lag
}

for {set round 0} {$round < 40} {incr round} {
    set lag [shift_arrivals]
    if {$lag <= 0.5} {
        break
    }
    set tap_head [add_delay_stage $tap_head clock_delay_$delay_stages]
    incr delay_stages
    legalize {60 40}
    estimate_parasitics -placement
}
if {$lag > 0.5} {
    error "the test access port's tree is not balanced with group 0's in shift"
}
if {$lag < -1.0} {
    puts "the test access port's tree is [format %.1f [expr {-$lag}]] stages late in shift with no delay stage"
}

# DESCRIPTOR PORTS
# Their hold is counted from the top flops' mean arrival with no delay outside, and the
# check sets the edge register's late arrival against the reference flop's early one,
# 10% of the insertion apart. With the strip balanced that asks about 45 ps at the fast
# corner and 70 ps at the slow one, which the timing repair after the tree places as
# delay cells at these ports.
set port_delay_ports {tap_valid* tap_desc*}
