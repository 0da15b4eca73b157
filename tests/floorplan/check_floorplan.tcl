set level port_slice
set setup_file flow/$level/setup.tcl
set limits_file signoff/$level.limits.toml
if {[info exists ::env(SETUP)]} {
    set setup_file $::env(SETUP)
}
if {[info exists ::env(LIMITS)]} {
    set limits_file $::env(LIMITS)
}
source flow/lib/platform.tcl
source $setup_file

set database $::env(DATABASE)
if {![file exists $database]} {
    error "no database $database"
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc judge {rule ok detail} {
    global failures
    if {$ok} {
        puts "pass  $rule: $detail"
    } else {
        puts "FAIL  $rule: $detail"
        incr failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# LIMITS
# The routing layers come from the level's locked limits, so the flow settings are
# held to the figures that sign-off applies.
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer]
    || ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer]} {
    error "no \[routing\] layers in $limits_file"
}
# The outline was fixed at 53% utilization. The tree, hold buffers and repair added
# 161 um2 from placement to routing in the second full pass, and that growth is
# reserved here.
set utilization_limit 53.0      ;# at the outline's freeze
set growth_area 161.0           ;# um2

# OUTLINE
set die [$block getDieArea]
judge outline [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01}] \
    [format "%.3f x %.3f um against %.3f x %.3f" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set utilization [expr {100.0 * $used / $core_area}]
set growth_reserve [expr {100.0 * $growth_area / $core_area}]
judge utilization [expr {$utilization <= $utilization_limit - $growth_reserve}] \
    [format "%.1f%% placed, at most %.1f%% to leave %.1f points for tree, hold and repair" \
        $utilization [expr {$utilization_limit - $growth_reserve}] $growth_reserve]

# MACRO BAND
set macro_by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $regfile_master} {
        dict set macro_by_name [$inst getName] $inst
    }
}
set macros {}
foreach name [lsort -dictionary [dict keys $macro_by_name]] {
    lappend macros [dict get $macro_by_name $name]
}
judge macro_count [expr {[llength $macros] == 8}] "[llength $macros] register files"

set core_top [um [$core yMax]]
for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index]
    set box [$inst getBBox]
    set row [expr {$index / 2}]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    judge macro_orientation [expr {[$inst getOrient] eq $expected}] \
        "[$inst getName] [$inst getOrient], row $row wants $expected"
    judge macro_band [expr {$core_top - [um [$box yMax]] < 0.3 && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        [format "%s top at %.3f um, core top %.3f um, %s" [$inst getName] [um [$box yMax]] \
            $core_top [$inst getPlacementStatus]]
}
for {set row 0} {$row < [llength $macros] / 2} {incr row} {
    set first [[lindex $macros [expr {2 * $row}]] getBBox]
    set second [[lindex $macros [expr {2 * $row + 1}]] getBBox]
    set channel_width [um [expr {[$second xMin] - [$first xMax]}]]
    judge macro_channel [expr {$channel_width > 2 * $macro_halo}] \
        [format "row %d: %.2f um between its macros" $row $channel_width]
    if {$row > 0} {
        set previous [[lindex $macros [expr {2 * $row - 1}]] getBBox]
        judge macro_order [expr {[$first xMin] >= [$previous xMax]}] "row $row east of row [expr {$row - 1}]"
    }
}

# KEEP-OUTS
# No cell stands in a macro's halo, and no row runs into it.
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend intruders [$inst getName]
        }
    }
    judge keep_out [expr {[llength $intruders] == 0}] \
        "[$macro getName]: [llength $intruders] cells in the halo [lrange $intruders 0 4]"
    set rows 0
    foreach site_row [$block getRows] {
        if {[overlaps [$site_row getBBox] $x0 $y0 $x1 $y1]} {
            incr rows
        }
    }
    judge row_halo [expr {$rows == 0}] "[$macro getName]: $rows rows in the halo"
}

# Cells in each row's channel, between the macros and from the band's foot to the
# core's top, stay under the density that global placement was given.
for {set row 0} {$row < [llength $macros] / 2} {incr row} {
    set first [[lindex $macros [expr {2 * $row}]] getBBox]
    set second [[lindex $macros [expr {2 * $row + 1}]] getBBox]
    set x0 [$first xMax]
    set x1 [$second xMin]
    set y0 [expr {[$first yMin] - round($macro_halo * $dbu)}]
    set y1 [$core yMax]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set used [expr {$used + double($dx) * $dy}]
        }
    }
    set free [expr {double($x1 - $x0 - 2 * round($macro_halo * $dbu)) * ($y1 - $y0)}]
    set density [expr {100.0 * $used / $free}]
    judge channel_density [expr {$density <= 100.0 * $channel_density}] \
        [format "row %d: %.1f%% of the channel rows, at most %.0f%%" $row $density \
            [expr {100.0 * $channel_density}]]
}

# PINS
set die_bottom [$die yMin]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type eq "POWER" || $type eq "GROUND"} {
                if {$layer ne $supply_pin_layer} {
                    lappend misplaced "[$bterm getName] on $layer"
                }
                continue
            }
            incr signal_pins
            if {[$box yMin] != $die_bottom || $layer ne $pin_layer
                || [[$box getTechLayer] getDirection] ne "VERTICAL"} {
                lappend misplaced "[$bterm getName] on $layer at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
}
judge pin_count [expr {$signal_pins == [llength [$block getBTerms]] - 2}] \
    "$signal_pins signal pins for [llength [$block getBTerms]] ports with VDD and VSS"
judge pin_side [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off the south edge or their layer [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_signal [lindex $routing_layers end]
judge routing_layers [expr {$top_signal eq $top_layer}] "flow routes signals to $top_signal, sign-off allows $top_layer"
judge supply_layer [expr {$supply_pin_layer eq $top_supply_layer}] \
    "supply pins on $supply_pin_layer, sign-off allows $top_supply_layer"
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
judge grid_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $top_supply_layer"

# SCAN FLOPS
set plain {}
set scan 0
set open_enable {}
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        lappend plain "[$inst getName] ($master)"
    } elseif {[regexp {^SDF} $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            lappend open_enable [$inst getName]
        }
    }
}
judge scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] other storage cells [lrange $plain 0 4]"
judge scan_enable [expr {[llength $open_enable] == 0}] \
    "[llength $open_enable] scan flops off scan_en [lrange $open_enable 0 4]"

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures rules broken"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
