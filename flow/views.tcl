source flow/lib/load.tcl
source flow/lib/clock_tree.tcl
source flow/lib/supply_bands.tcl

set stage $::env(STAGE)
read_db $out_dir/$stage.odb
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
set views $out_dir/views
file mkdir $views

# CONSTRAINTS OF ONE MODE
# A mode session writes that mode's constraints as the timer holds them, with every
# port budget and case value resolved, so that the file needs none of those it sources.
# The slow and fast corners are loaded, as at sign-off, because a budget's reference
# register is the one nearest the mean arrival at every loaded corner. The top's scan
# outputs that only pass a slice's chain are unconstrained in shift, so the setup check
# of read_constraints is left out. The file is renamed only when complete, under a
# name that the corner sessions' renaming below does not match.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    read_timing_libraries {slow fast}
    utl::redirectStringBegin
    read_sdc constraints/$level/$mode.sdc
    set sdc_log [utl::redirectStringEnd]
    puts -nonewline $sdc_log
    set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
    if {[llength $unmatched] > 0} {
        puts [join $unmatched \n]
        error "[llength $unmatched] constraints of $mode match nothing"
    }
    write_sdc -no_timestamp $views/${design}_$mode.sdc.part
    file rename -force $views/${design}_$mode.sdc.part $views/${design}_$mode.sdc
    exit
}

# One corner a session: with several loaded, every model gets the slow corner's
# clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
set tag $corner_tag($corner)
read_timing_libraries [list $corner]

# The top drives these pins with its own cells. A driving cell left on them, the
# clock's above all, would be counted into every arc of the model, and set_drive does
# not remove it, so the constraints are read here without their driving cells.
proc set_driving_cell {args} {}
read_constraints

# ABSTRACT, NETLIST AND CONSTRAINTS
# These come from the database as routed, ahead of extraction, which drops the
# router's patches. The abstract blocks every layer that the block uses, so the top
# crosses it on the layer above only. The constraints are those the models are written
# from, without driving cells.
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
    if {[info exists supply_pin_bands]} {
        split_supply_pins $views/$design.lef.tmp $supply_pin_bands
    }
    if {$stage eq "final"} {
        write_verilog $views/$design.v.tmp
        write_sdc -no_timestamp $views/$design.sdc.tmp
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

# TIMING MODEL
set_drive 0 [all_inputs]
set model $views/${design}_$tag.lib.tmp
write_timing_model -library_name ${design}_$tag -cell_name $design $model

# CLOCK INSERTION
# Mean clock arrival at the flops, late and early, which the top's tree is balanced
# against. The model's latency arcs give the latest and earliest sink only. It is
# measured after the model is written: with arrivals read first, every clock-to-output
# arc of the model took in the SDC's output load as well, 27 to 54 ps at SS.
if {$stage eq "final"} {
    set flops [flop_clock_pins]
    set channel [open $views/${design}_$tag.insertion.tmp w]
    puts $channel [format "%.2f %.2f" [mean_arrival $flops max] [mean_arrival $flops min]]
    close $channel
}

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
