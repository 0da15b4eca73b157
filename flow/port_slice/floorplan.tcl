set block [ord::get_db_block]

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACRO BAND
# Row r owns macros 2r (time slices 0 to 3) and 2r+1 (4 to 7), in the order of the
# instance names. The first is mirrored so that the pins of both face the channel
# between them, and neighbouring pairs stand back to back.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $regfile_master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
    error "expected 8 register file macros, found [llength $macros]"
}

set macro_master [[ord::get_db] findMaster $regfile_master]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pair_width [expr {($core_right - $core_left) / 4.0}]
set channel_width [expr {$pair_width - 2 * $macro_width}]

# M4 pins sit on the track grid when the macro's y is a multiple of 0.048 um.
set band_bottom [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]

for {set row 0} {$row < 4} {incr row} {
    set first_x [expr {round(($core_left + $row * $pair_width) * 1000) / 1000.0}]
    set second_x [expr {round(($first_x + $macro_width + $channel_width) * 1000) / 1000.0}]
    place_macro -macro_name [lindex $macros [expr {2 * $row}]] \
        -location [list $first_x $band_bottom] -orientation MY
    place_macro -macro_name [lindex $macros [expr {2 * $row + 1}]] \
        -location [list $second_x $band_bottom] -orientation R0

    # Channel logic is held below full density, so that the escape of 2 x 211 pins
    # and the row's own wiring fit between the macros.
    create_blockage -region [list \
        [expr {$first_x + $macro_width + $macro_halo}] [expr {$band_bottom - $macro_halo}] \
        [expr {$second_x - $macro_halo}] $core_top] \
        -max_density [expr {round($channel_density * 100)}]
}
puts [format "macro band: channel %.2f um, bottom at %.2f um" $channel_width $band_bottom]

# PINS
# Every pin is on the south edge, which faces the spine. Descriptor, timebase and
# threshold inputs lie west of the clock, results and BIST east of it, and the scan
# ends at the two corners.
set groups [list \
    [port_bits scan_in*] \
    [concat desc_valid [port_bits desc_data*]] \
    [concat [port_bits tb_time*] [port_bits tb_shift*] tb_enable] \
    [concat reg_valid reg_write [port_bits reg_queue*] [port_bits reg_wdata*]] \
    {clk rst_n test_mode scan_en} \
    [port_bits reg_rdata*] \
    [concat res_flag_valid res_flag_culprit [port_bits res_flag_share*] \
        res_rec_valid [port_bits res_rec_data*] res_overrun res_clearing] \
    [concat bist_select bist_valid bist_write [port_bits bist_addr*] bist_data \
        bist_compare bist_clear [port_bits bist_fail*]] \
    [port_bits scan_out*]]

set pin_tracks 4
set group_gap 2.0
set pin_count 0
foreach group $groups {
    incr pin_count [llength $group]
}
if {$pin_count != [llength [get_ports *]]} {
    error "pin groups hold $pin_count of [llength [get_ports *]] ports"
}
set span [expr {[pin_span $pin_count $pin_tracks $pin_layer] + ([llength $groups] - 1) * $group_gap}]
set x [expr {($die_width - $span) / 2.0}]
foreach group $groups {
    set x [expr {[place_edge_pins $group south $x $pin_tracks $pin_layer] + $group_gap}]
}

# TAPS
# Macros keep their rows a halo away, and the rows in each channel get end caps of
# their own.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stand 1.08 um apart, so no M2 rail runs more than 0.54 um to a via
# stack. At 2.16 um the rails alone dropped 2.8 mV under the hash logic, against a
# budget of 1.9 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars across their full width. M5 straps over each
# macro pick them up and join the M6 straps of the core grid. At a pitch of 2.16 um
# the slice's sign-off drop was worst at the macros' supply terminals (2.44 mV against
# 1.89), so the straps over them stand 1.08 um apart, as over the core.
define_pdn_grid -name regfile -macro -cells $regfile_master -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
