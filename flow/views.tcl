source flow/lib/load.tcl
source flow/lib/clock_tree.tcl
source flow/lib/supply_bands.tcl

# One corner a session: with several loaded, every model gets the slow corner's
# clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
set tag $corner_tag($corner)
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
read_timing_libraries [list $corner]
if {$stage eq "final"} {
    set ::clock_tree_built 1
}

# The top drives these pins with its own cells. A driving cell left on them, the
# clock's above all, would be counted into every arc of the model, and set_drive does
# not remove it, so the constraints are read here without their driving cells.
proc set_driving_cell {args} {}
read_constraints
set views $out_dir/views
file mkdir $views

# ABSTRACT, NETLIST AND CONSTRAINTS
# These come from the database as routed, ahead of extraction, which drops the
# router's patches. The abstract blocks every layer that the block uses, so the top
# crosses it on the layer above only.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
    if {[info exists supply_pin_bands]} {
        split_supply_pins $views/$design.lef.tmp $supply_pin_bands
    }
    if {$stage eq "final"} {
        write_verilog $views/$design.v.tmp
        write_sdc $views/$design.sdc.tmp
    }
}

# PARASITICS
if {$stage eq "final"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/${design}_$tag.spef.tmp
    read_spef $views/${design}_$tag.spef.tmp
} else {
    estimate_parasitics -placement
}

# CLOCK INSERTION
# Mean clock arrival at the flops, late and early, which the top's tree is balanced
# against. The model's latency arcs give the latest and earliest sink only.
if {$stage eq "final"} {
    set flops [flop_clock_pins]
    set channel [open $views/${design}_$tag.insertion.tmp w]
    puts $channel [format "%.2f %.2f" [mean_arrival $flops max] [mean_arrival $flops min]]
    close $channel
}

# TIMING MODEL
set_drive 0 [all_inputs]
set model $views/${design}_$tag.lib.tmp
write_timing_model -library_name ${design}_$tag -cell_name $design $model

# Before the tree is built, the clock net is one unbuffered wire to every register,
# and the model would carry its delay (several ns) as clock latency. The latency
# arcs are taken out of an early model, so that the top sees an ideal block clock.
if {$stage in {floorplan place}} {
    set channel [open $model]
    set text [read $channel]
    close $channel
    set arc {\n\s*timing\(\) \{[^{}]*timing_type : (min|max)_clock_tree_path;[^{}]*(\{[^{}]*\}[^{}]*)*\}}
    set count [regsub -all $arc $text {} text]
    if {$count != 2} {
        error "found $count clock latency arcs in $model, expected 2"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
}

foreach file [glob $views/*.tmp] {
    file rename -force $file [file rootname $file]
}
