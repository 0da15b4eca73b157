set design port_slice

# SYNTHESIS
set clock_period 840                    ;# ps
set synthesis_vts {LVT RVT}             ;# SLVT only where placement repair needs it
set hardened_blocks {}
set block_lefs {}
set block_libs {}

# FLOORPLAN
set die_width 106.272                   ;# 246 x 0.432 um, on the M5 and site grids
set die_height 102.33                   ;# 379 rows
set core_margin 1.08
set macro_halo 1.0
set channel_density 0.55                ;# placement limit in the macro channels
set pin_layer M5
set supply_pin_layer M6
set supply_pin_bands 8                  ;# abstract supply pins, one band a register-file column

# CLOCK
set macro_clock_lead {60 27}            ;# ps at the slow and fast corner
# Hold inside the slice reads a few ps worse in flat timing than alone, so the slice
# is repaired to a margin beyond the estimate's own error.
set hold_margin 10                      ;# ps

# PLACEMENT
set place_density 0.62
set routing_layers {M2 M6}
set clock_routing_layers {M4 M6}
set setup_margin 0                      ;# ps
