set design gyrolite_mba

# SYNTHESIS
set clock_period 840                    ;# ps
set synthesis_vts {LVT RVT}
set hardened_blocks {port_slice}
set block_view_dir build/port_slice/views
if {[info exists ::env(BLOCK_VIEW_DIR)]} {
    set block_view_dir $::env(BLOCK_VIEW_DIR)
}
set block_lefs [list $block_view_dir/port_slice.lef]
set block_libs [dict create port_slice [dict create \
    slow $block_view_dir/port_slice_SS.lib \
    typical $block_view_dir/port_slice_TT.lib \
    fast $block_view_dir/port_slice_FF.lib]]

# FLOORPLAN
set die_width 470.88                    ;# 2:1
set die_height 235.44
set core_margin 1.08
set strip_height 8.1                    ;# tap and flag registers under the south row
set spine_min_height 20.0
set slice_channel 10.0                  ;# between the slices of a row
set slice_halo 1.0
set vertical_pin_layer M5
set horizontal_pin_layer M4
set edge_pin_tracks 4                   ;# 0.192 um
set west_pin_tracks 3                   ;# 0.144 um
set scan_chains_own 32
set scan_chains_slice 16

# POWER GRID
set bump_pitch 50.0                     ;# shared by both rails
set bump_pad 16.0
set m9_width 2.332
set m9_pitch 6.664                      ;# a VDD and a VSS strap
set m8_width 2.0                        ;# the layer's maximum
set m8_spacing 1.0                      ;# the deck's minimum beside a long edge
set m8_pitch 6.0
set m7_pitch 5.4                        ;# strip, spine and channels
set slice_m7_width 0.288                ;# over the slices
set slice_m7_spacing 0.096
set slice_m7_pitch 1.08

# CLOCK
# Hold is repaired on placement estimates after the tree, and the ECO rounds repair
# what extraction finds. A margin of 15 ps put a hold buffer on most scan hops of the
# spine in a trial tree (1,305). At the descriptor ports hold and setup share a window
# of about 140 ps at the slow corner, where each hold buffer costs 33 ps, and at 5 ps
# four buffers a bit missed setup by 40 ps on global-route estimates, so the top takes
# no margin.
set hold_margin 0                       ;# ps

# PLACEMENT
set place_density 0.55
set routing_layers {M2 M7}
set clock_routing_layers {M4 M7}
set setup_margin 0                      ;# ps
