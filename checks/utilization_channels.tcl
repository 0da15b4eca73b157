source checks/load.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)

# SLICE OUTLINE AND UTILIZATION
# The outline was fixed at RTL freeze from 53% utilization, and closure adds cells
# after it, so the outline is held to the locked die area and the utilization is only
# reported. Standard cells, taps and macros count. Fillers and decaps only take up
# what is left.
if {$level eq "port_slice"} {
    set name utilization.$level
    set channel [open signoff/$level.limits.toml]
    set limits [read $channel]
    close $channel
    if {![regexp {figure = "die_area_um2"\s*\nmin = ([0-9.]+)\s*\nmax = ([0-9.]+)} $limits -> area_min area_max]} {
        verdict $name 0 "no die_area_um2 goal in signoff/$level.limits.toml"
    }
    load_design $name $database
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + [area_um2 $master]}]
        }
    }
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area == 0} {
        verdict $name 0 "no core rows in $database"
    }
    set utilization [expr {100.0 * $used / $core_area}]
    verdict $name [expr {$die_area >= $area_min && $die_area <= $area_max}] [format \
        "die %.3f x %.3f um (%.1f um2, locked %.0f to %.0f), utilization %.1f%% (%.1f of %.1f um2)" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area $area_min \
        $area_max $utilization $used $core_area]
}

# CHANNELS BETWEEN SLICES
# A channel is the gap from a slice to its nearest neighbour east in the same row.
# The spine between the two rows holds logic and is not a plain channel.
set name channels.$level
set limit 10.0                          ;# um
load_design $name $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "port_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    verdict $name 0 "[llength $slices] port_slice instances in $database, expected 8"
}

set widest 0.0
set channels {}
foreach slice $slices {
    set box [$slice getBBox]
    set gap ""
    foreach other $slices {
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
            && [$other_box xMin] >= [$box xMax]} {
            set width [expr {double([$other_box xMin] - [$box xMax]) / $dbu}]
            if {$gap eq "" || $width < $gap} {
                set gap $width
                set neighbour [$other getName]
            }
        }
    }
    if {$gap ne ""} {
        lappend channels [format "%s-%s %.2f" [$slice getName] $neighbour $gap]
        set widest [expr {max($widest, $gap)}]
    }
}
foreach channel $channels {
    puts "channel $channel um"
}
if {[llength $channels] != 6} {
    verdict $name 0 "[llength $channels] channels found, expected 3 in each row"
}
verdict $name [expr {$widest <= $limit}] [format "%.2f um widest of %d channels (limit %.0f um)" \
    $widest [llength $channels] $limit]
