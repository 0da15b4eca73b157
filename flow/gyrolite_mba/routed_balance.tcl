# ROUTED BALANCE
# On global-route estimates the spine's tree came out 46 ps later than on placement
# estimates at the slow corner, while the strip's, the flag registers' and the slices'
# moved by less than 10 ps. The spine's trunks run along the band that carries the
# top's horizontal wiring. Its flops are most of the top, so the port budgets moved
# with it, and setup repair at the descriptor ports then undid their hold delay. The
# trees are balanced again here on these estimates, before any repair, with delay
# stages at the heads of the early trees as after the tree.
set routed_stage_delay(max) 26.0        ;# ps, a BUFx4 stage at the slow corner
set routed_stage_delay(min) 14.0        ;# ps, at the fast corner

proc routed_slice_insertion {corner} {
    global block_libs
    set file [string map {.lib .insertion} [dict get $block_libs port_slice $corner]]
    set channel [open $file]
    lassign [read $channel] late early
    close $channel
    return [expr {$corner eq "slow" ? $late : $early}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each tree's sinks, and its top buffer as the tree build named it.
set block [ord::get_db_block]
set routed_pins {}
set routed_slices {}
set routed_tops {}
foreach pin [flop_clock_pins [get_clocks core_clk]] {
    set tree [lindex [split [get_name [get_nets -of_objects $pin]] _] 0]
    if {$tree in {spine strip flag}} {
        dict lappend routed_pins $tree $pin
    }
}
foreach tree {spine strip flag} {
    foreach name [list ${tree}_clock_repeater_1 ${tree}_clock_buffer] {
        if {[$block findInst $name] ne "NULL"} {
            dict set routed_tops $tree $name
            break
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
        set group [lindex [split [[[$inst findITerm clk] getNet] getName] _] 2]
        dict lappend routed_slices slices_$group [get_pins [$inst getName]/clk]
        dict set routed_tops slices_$group slice_clock_buffer_${group}_0
    }
}
dict for {tree name} $routed_tops {
    if {[$block findInst $name] eq "NULL"} {
        error "routed balance: no top buffer $name for the $tree tree"
    }
}
if {[dict size $routed_tops] != 7} {
    error "routed balance: [dict size $routed_tops] trees, expected the spine, strip, flag and 4 slice groups"
}

# The chain of delay stages above a tree's top buffer, topmost first.
proc delay_chain {tree} {
    global routed_tops
    set block [ord::get_db_block]
    set inst [$block findInst [dict get $routed_tops $tree]]
    set chain {}
    while {1} {
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL" || ![regexp {clock_delay_[0-9]+_buffer[0-9]*$} [[$driver getInst] getName]]} {
            break
        }
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
    }
    return $chain
}

proc routed_arrival {tree side} {
    global routed_pins routed_slices
    if {[dict exists $routed_slices $tree]} {
        set corner [expr {$side eq "max" ? "slow" : "fast"}]
        return [expr {[mean_arrival [dict get $routed_slices $tree] $side] + [routed_slice_insertion $corner]}]
    }
    return [mean_arrival [dict get $routed_pins $tree] $side]
}

proc routed_report {} {
    global routed_tops
    set report {}
    foreach tree [dict keys $routed_tops] {
        lappend report [format "%s %.1f/%.1f" $tree [routed_arrival $tree max] [routed_arrival $tree min]]
    }
    return [join $report ", "]
}

# Lags in stages behind the latest tree at each corner.
proc routed_lags {} {
    global routed_tops routed_stage_delay
    set lags {}
    foreach side {max min} {
        set arrivals {}
        foreach tree [dict keys $routed_tops] {
            dict set arrivals $tree [routed_arrival $tree $side]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        dict for {tree arrival} $arrivals {
            dict lappend lags $tree [expr {($latest - $arrival) / $routed_stage_delay($side)}]
        }
    }
    return $lags
}

# Each early tree takes, in one step, the whole stages that bring the mean of its two
# lags within half a stage, and the block is then routed again from the start. Stages
# taken off the spine stopped the parasitics estimate (EST-0104 after a net was removed
# during an incremental route), insert_buffer stopped in the legalizer (signal 8 in
# pointOffMacro), and stages added a round at a time behind a moving target took the
# insertion up by 80 ps, so the stages are made in the database before the new route.
set added 0
set report {}
dict for {tree lag} [routed_lags] {
    set stages [expr {int(floor([tcl::mathop::+ {*}$lag] / 2.0 + 0.5))}]
    if {$stages > 0} {
        lappend report "$tree $stages"
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set chain [delay_chain $tree]
        set head [expr {[llength $chain] ? [lindex $chain 0] : [$block findInst [dict get $routed_tops $tree]]}]
        set pin [$head findITerm A]
        set input [$pin getNet]
        set buffer [place_cell BUFx4_ASAP7_75t_$primary_vt routed_clock_delay_${added}_buffer [iterm_centre $pin]]
        set output [odb::dbNet_create $block routed_clock_delay_$added]
        $output setSigType CLOCK
        $pin disconnect
        $pin connect $output
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        incr added
    }
}
puts "routed balance: delay stages [join $report {, }]"
if {$added > 0} {
    legalize {60 40}
    global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/congestion_balance.rpt
    estimate_parasitics -global_routing
}
puts "routed balance, slow/fast: [routed_report] ps, $added delay stages"
