set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Column k holds slice 2k in the south row, mirrored about x so that its pins face
# the spine, and slice 2k+1 in the north row, flush with the core's top edge so that
# no row is left above it. Origins sit on a 0.432 um grid, so the slice pins land on
# the top's M5 tracks.
set slice_master [[ord::get_db] findMaster port_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set row_span [expr {4 * $slice_width + 3 * $slice_channel}]
set west_x [expr {floor(($die_width - $row_span) / 2.0 / 0.432) * 0.432}]
set south_y [expr {$core_margin + $strip_height}]
set spine_bottom [expr {$south_y + $slice_height}]
set north_y [expr {$die_height - $core_margin - $slice_height}]
set spine_height [expr {$north_y - $spine_bottom}]
if {$spine_height < $spine_min_height} {
    error [format "spine of %.2f um, at least %.2f um needed" $spine_height $spine_min_height]
}

set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west_x + $column * round(($slice_width + $slice_channel) / 0.432) * 0.432}]
    lappend column_x $x
    place_macro -macro_name u_slice_[expr {2 * $column}] -location [list $x $south_y] \
        -orientation MX
    place_macro -macro_name u_slice_[expr {2 * $column + 1}] -location [list $x $north_y] \
        -orientation R0
}
puts [format "slices at x %s, south row at %.3f um, north row at %.3f um, spine %.2f um" \
    $column_x $south_y $north_y $spine_height]

# CLOCK MUXES
# The muxes that drive the slices' clocks stand at the centre of the spine, where
# core_clk arrives from the south and scan_clk from the north.
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$spine_bottom + $spine_height / 2.0}]
set muxes {}
foreach slice_index {0 1 2 3 4 5 6 7} {
    set clock_net [[[$block findInst u_slice_$slice_index] findITerm clk] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch $muxes [[$iterm getInst] getName]] < 0} {
            lappend muxes [[$iterm getInst] getName]
        }
    }
}
set site_width 0.054
set row_height 0.27
set mux_pitch [expr {40 * $site_width}]
set mux_x [expr {round(($centre_x - [llength $muxes] * $mux_pitch / 2.0) / $site_width) * $site_width}]
set mux_y [expr {round($centre_y / $row_height) * $row_height}]
# A cell takes its row's orientation, or its supply pins miss the rails.
set mux_orient ""
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($mux_y * $dbu)} {
        set mux_orient [$row getOrient]
    }
}
if {$mux_orient eq ""} {
    error "no row at the clock muxes' y of $mux_y um"
}
foreach mux $muxes {
    place_inst -name $mux -location [list $mux_x $mux_y] -orientation $mux_orient -status FIRM
    set mux_x [expr {$mux_x + $mux_pitch}]
}
puts "clock muxes at the spine centre: $muxes"

# PINS
# South edge: each port's tap inputs and flag outputs in the traffic manager's order
# under the column of its slice, with core_clk and rst_n at the centre.
proc port_pins {port} {
    set pins [list tap_valid\[$port\]]
    for {set bit [expr {96 * $port}]} {$bit < 96 * $port + 96} {incr bit} {
        lappend pins tap_desc\[$bit\]
    }
    lappend pins flag_valid\[$port\] flag_culprit\[$port\]
    for {set bit [expr {7 * $port}]} {$bit < 7 * $port + 7} {incr bit} {
        lappend pins flag_share\[$bit\]
    }
    return $pins
}

for {set column 0} {$column < 4} {incr column} {
    set pins [concat [port_pins [expr {2 * $column}]] [port_pins [expr {2 * $column + 1}]]]
    set span [pin_span [llength $pins] $edge_pin_tracks $vertical_pin_layer]
    set start [expr {[lindex $column_x $column] + ($slice_width - $span) / 2.0}]
    place_edge_pins $pins south $start $edge_pin_tracks $vertical_pin_layer
}
place_edge_pins {core_clk rst_n} south [expr {$centre_x - 0.5}] $edge_pin_tracks $vertical_pin_layer

# West edge: configuration and report channels at the spine.
set west_pins [concat cfg_valid cfg_ready [port_bits cfg_data*] \
    rpt_valid rpt_ready [port_bits rpt_data*] rpt_last]
set span [pin_span [llength $west_pins] $west_pin_tracks $horizontal_pin_layer]
place_edge_pins $west_pins west [expr {$centre_y - $span / 2.0}] $west_pin_tracks \
    $horizontal_pin_layer

# North edge: the scan ends of each slice above its column, the top's own chains and
# the test access port beside the shift clocks at the centre.
set own_chains $scan_chains_own
for {set column 0} {$column < 4} {incr column} {
    set pins {}
    foreach slice_index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        set first [expr {$own_chains + $scan_chains_slice * $slice_index}]
        for {set bit $first} {$bit < $first + $scan_chains_slice} {incr bit} {
            lappend pins scan_in\[$bit\] scan_out\[$bit\]
        }
    }
    set span [pin_span [llength $pins] $edge_pin_tracks $vertical_pin_layer]
    set start [expr {[lindex $column_x $column] + ($slice_width - $span) / 2.0}]
    place_edge_pins $pins north $start $edge_pin_tracks $vertical_pin_layer
}
set centre_pins {}
for {set bit 0} {$bit < $own_chains / 2} {incr bit} {
    lappend centre_pins scan_in\[$bit\] scan_out\[$bit\]
}
lappend centre_pins tck tms tdi tdo trst_n test_mode scan_en {*}[port_bits scan_clk*]
for {set bit [expr {$own_chains / 2}]} {$bit < $own_chains} {incr bit} {
    lappend centre_pins scan_in\[$bit\] scan_out\[$bit\]
}
set span [pin_span [llength $centre_pins] $edge_pin_tracks $vertical_pin_layer]
place_edge_pins $centre_pins north [expr {$centre_x - $span / 2.0}] $edge_pin_tracks \
    $vertical_pin_layer

set placed 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] > 0} {
        incr placed
    }
}
if {$placed != [llength [get_ports *]]} {
    error "placed $placed of [llength [get_ports *]] pins"
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# POWER GRID
# The slice's supply pins may come as several pins a rail, one for each band of its
# width, which all join the rail here.
add_global_connection -net VDD -pin_pattern {^VDD(_\d+)?$} -power
add_global_connection -net VSS -pin_pattern {^VSS(_\d+)?$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5, M6 and M7 straps feed the top's own rows in the strip, the spine and
# the channels.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 2.0

# M8 carries each rail across. The offset keeps each M8 strap clear of the ends of the
# strip's M7 straps or over them by a full via row. At 2.0 um the overlap was 30 nm,
# and its V7 cuts stood outside the metal.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset 1.5

# M9 alternates the rails over the whole core, so that every bump column holds straps
# of both rails. All M9 straps come from one stripe command, because pdngen leaves out
# a strap of a later command that comes within twice the layer's spacing of an earlier
# one, without a message. A strap's offset is that of its centre line from the core's
# edge, and the nets are named so that VDD comes first.
set m9_offset [expr {[lindex [m9_straps VDD] 0] - $core_margin}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_width \
    -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch -offset $m9_offset

# The deck wants the V6 and V8 cuts further apart than pdngen puts them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the slices the M7 straps belong to a grid of their own, which must reach both
# the slices' M6 pins and the M8 straps above. The slices draw nearly all the current,
# so these straps come in narrow pairs at a fine pitch. At 0.288 um the M6 to M7 cuts
# are bars as wide as the strap, each of which the kit counts as eight cuts.
# A pair is centred on the slice's vertical axis. The offset is that of the first
# strap's centre line from the slice's edge.
set slice_m7_offset [format %.3f [expr {fmod($slice_width / 2.0 \
    - ($slice_m7_width + $slice_m7_spacing) / 2.0, $slice_m7_pitch)}]]
define_pdn_grid -name slices -macro -cells port_slice -halo $slice_halo -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width -spacing $slice_m7_spacing \
    -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# GRID CHECK
# Every strap asked for above must stand in the built grid: M9 over the core, M8 across
# it and M7 over each slice, each M7 strap with its vias up to M8, and M8 to M9 vias on
# every strap under each pad.

# The boxes of a net on M7 to M9 and on the cuts between them, in bins of 1 um along
# the axis across the layer's straps (x, and y on M8).
proc supply_boxes {net} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set found [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layer V[string range [[$via getBottomLayer] getName] 1 end]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer ni {M7 M8 M9 V7 V8}} {
                continue
            }
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($dbu)}
            }]
            lassign $corners x0 y0 x1 y1
            set centre [expr {$layer eq "M8" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
            dict lappend found $layer,[expr {int(floor($centre))}] $corners
        }
    }
    return $found
}

proc bin_boxes {boxes layer from to} {
    set found {}
    for {set bin [expr {int(floor($from))}]} {$bin <= int(floor($to))} {incr bin} {
        if {[dict exists $boxes $layer,$bin]} {
            lappend found {*}[dict get $boxes $layer,$bin]
        }
    }
    return $found
}

# A strap with this centre line and width that spans low to high.
proc find_strap {boxes layer centre width low high} {
    foreach box [bin_boxes $boxes $layer [expr {$centre - 1}] [expr {$centre + 1}]] {
        lassign $box x0 y0 x1 y1
        if {$layer eq "M8"} {
            lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
        }
        if {abs(($x0 + $x1) / 2.0 - $centre) < 0.002 && abs($x1 - $x0 - $width) < 0.002
            && $y0 <= $low + 0.002 && $y1 >= $high - 0.002} {
            return 1
        }
    }
    return 0
}

# Cuts of one layer wholly inside an area.
proc count_cuts {boxes layer x0 y0 x1 y1} {
    set count 0
    foreach box [bin_boxes $boxes $layer $x0 $x1] {
        lassign $box left bottom right top
        if {$left >= $x0 - 0.001 && $right <= $x1 + 0.001 && $bottom >= $y0 - 0.001
            && $top <= $y1 + 0.001} {
            incr count
        }
    }
    return $count
}

# Straps end at the outermost straps of their net on the layer below, so each is
# checked across those of the layer that it feeds or that feed it.
set core_high [expr {$die_height - $core_margin}]
set missing {}
foreach net {VDD VSS} {
    set boxes [supply_boxes $net]

    # pdngen puts VSS first in the M8 pairs and in the M7 pairs over the slices
    set y [expr {$core_margin + 1.5 + ($net eq "VSS" ? 0.0 : $m8_width + $m8_spacing)}]
    set m8_straps {}
    while {$y + $m8_width / 2.0 <= $core_high} {
        lappend m8_straps $y
        set y [expr {$y + $m8_pitch}]
    }
    set m9_list [m9_straps $net]

    set low [lindex $m8_straps 0]
    set high [lindex $m8_straps end]
    foreach x $m9_list {
        if {![find_strap $boxes M9 $x $m9_width $low $high]} {
            lappend missing "$net M9 strap at x $x"
        }
    }
    set low [lindex $m9_list 0]
    set high [lindex $m9_list end]
    foreach y $m8_straps {
        if {![find_strap $boxes M8 $y $m8_width $low $high]} {
            lappend missing [format "%s M8 strap at y %.3f" $net $y]
        }
    }

    foreach site [bump_sites $net] {
        lassign $site x y
        foreach strap [pad_straps $net $x] {
            if {[count_cuts $boxes V8 [expr {$strap - $m9_width / 2.0}] \
                [expr {$y - $bump_pad / 2.0}] [expr {$strap + $m9_width / 2.0}] \
                [expr {$y + $bump_pad / 2.0}]] == 0} {
                lappend missing "$net M8 to M9 vias on the strap at x $strap,\
                    pad at $x $y"
            }
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "port_slice"} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu)}]
        set bottom [expr {[$box yMin] / double($dbu)}]
        set top [expr {[$box yMax] / double($dbu)}]
        set crossing {}
        foreach y $m8_straps {
            if {$y > $bottom && $y < $top} {
                lappend crossing $y
            }
        }
        set low [lindex $crossing 0]
        set high [lindex $crossing end]
        set first [expr {$left + $slice_m7_offset \
            + ($net eq "VSS" ? 0.0 : $slice_m7_width + $slice_m7_spacing)}]
        for {set index 0} {$first + $index * $slice_m7_pitch + $slice_m7_width / 2.0
            <= $left + $slice_width} {incr index} {
            set x [expr {$first + $index * $slice_m7_pitch}]
            if {![find_strap $boxes M7 $x $slice_m7_width $low $high]} {
                lappend missing [format "%s M7 strap at x %.3f over %s" $net $x \
                    [$inst getName]]
            } elseif {[count_cuts $boxes V7 [expr {$x - $slice_m7_width / 2.0}] \
                [expr {$low - $m8_width / 2.0}] [expr {$x + $slice_m7_width / 2.0}] \
                [expr {$high + $m8_width / 2.0}]] < [llength $crossing]} {
                lappend missing [format "%s M7 to M8 vias on the strap at x %.3f over %s" \
                    $net $x [$inst getName]]
            }
        }
    }
}
if {[llength $missing] > 0} {
    puts [join [lrange $missing 0 19] \n]
    error "[llength $missing] straps or via rows of the grid are missing"
}
puts "grid check: every M7, M8 and M9 strap and every via row under the pads in place"
