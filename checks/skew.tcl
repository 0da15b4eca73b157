source flow/lib/load.tcl
source checks/load.tcl

# DESIGN AND CONSTRAINTS
# One corner, so that every arrival is the slow one. The SDC runs in this scope, so
# the check's own settings are made after it.
load_design skew_$::env(MODE).$::env(LEVEL) $::env(DATABASE)
read_timing_libraries slow
read_constraints

set name skew_$::env(MODE).$::env(LEVEL)
set limit 100.0                         ;# ps
set tree_fanout 100                     ;# sinks on one clock net, at most

set clocks [get_clocks -quiet {core_clk scan_clk*}]
if {[llength $clocks] == 0} {
    verdict $name 0 "no core_clk or scan_clk in $::env(SDC_FILES)"
}

# CLOCK SINKS
# The register files' early branch counts against the limit like any other sink.
# all_registers gives only one of a register file's two clock pins, so both are taken
# from the macro. A partition's clock pin is no sink, since the flat check counts the
# sinks inside it.
# Only rising edges are read, which leaves out the tdo flop, the one falling-edge sink
# (scan_clk_0 in shift). Its paths run half a period and keep 2 ns of hold margin.
set sinks [dict create]
foreach clock $clocks {
    set clock_sinks {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {![$master isBlock]} {
            lappend clock_sinks [list $pin flop]
        } elseif {[$master getName] ni [concat $regfile_master $hardened_blocks]} {
            verdict $name 0 "[get_full_name $pin] is the clock pin of [$master getName], neither a\
                register file nor a partition"
        }
    }
    dict set sinks [get_name $clock] $clock_sinks
}

set regfiles [get_cells -quiet -filter "ref_name == $regfile_master"]
foreach regfile $regfiles {
    set regfile_pins [get_pins -quiet -of_objects $regfile -filter "is_clock"]
    if {[llength $regfile_pins] == 0} {
        verdict $name 0 "no clock pin found on register file [get_full_name $regfile]"
    }
    foreach pin $regfile_pins {
        set checked 0
        foreach clock [get_property $pin clocks] {
            if {[dict exists $sinks [get_name $clock]]} {
                dict lappend sinks [get_name $clock] [list $pin "register file"]
                set checked 1
            }
        }
        if {!$checked} {
            verdict $name 0 "register file clock pin [get_full_name $pin] is on no checked clock"
        }
    }
}

# CLOCK TREE
# A leaf buffer of a tree drives a few tens of sinks. An unbuffered clock net
# drives them all, and its arrivals say nothing about the tree.
set fanout {}
dict for {clock_name clock_sinks} $sinks {
    foreach sink $clock_sinks {
        dict incr fanout [get_full_name [get_nets -of_objects [lindex $sink 0]]]
    }
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $fanout] widest_net widest_fanout
if {$widest_fanout ne "" && $widest_fanout > $tree_fanout} {
    verdict $name 0 "no clock tree built: net $widest_net drives $widest_fanout clock sinks"
}

# PARASITICS
# A SPEF of another database leaves the tree's nets without wires, and their arrivals
# early, so a driver on the clock network that the SPEF misses or only partly covers
# fails the check.
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
        verdict $name 0 "missing $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "SPEF"

    file mkdir $out_dir
    set annotation_file $out_dir/$name.annotation
    report_parasitic_annotation -report_unannotated > $annotation_file
    set channel [open $annotation_file]
    set sections {}
    set flagged {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            lappend sections whole
        } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            lappend sections partial
        } elseif {[regexp {^ (\S+)$} $line -> driver] && [llength $sections] > 0} {
            lappend flagged $driver
        } elseif {![regexp {^(  \S+)?$} $line]} {
            verdict $name 0 "unparsed line in $annotation_file: $line"
        }
    }
    close $channel
    if {$sections ne {whole partial}} {
        verdict $name 0 "no unannotated and partially annotated sections in $annotation_file"
    }

    set clock_sources {}
    foreach clock $clocks {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set clock_flagged {}
    foreach driver $flagged {
        set pin [get_pins -quiet $driver]
        if {$driver in $clock_sources || ([llength $pin] > 0 && [llength [get_property $pin clocks]] > 0)} {
            lappend clock_flagged $driver
        }
    }
    if {[llength $clock_flagged] > 0} {
        verdict $name 0 "[llength $clock_flagged] clock network drivers not covered by\
            $::env(SPEF), first [lindex $clock_flagged 0]"
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# ARRIVAL SPREAD
set worst ""
dict for {clock_name clock_sinks} $sinks {
    if {[llength $clock_sinks] == 0} {
        continue
    }
    set arrivals {}
    foreach sink $clock_sinks {
        lassign $sink pin kind
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin] $kind]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early_arrival early_pin early_kind
    lassign [lindex $arrivals end] late_arrival late_pin late_kind
    set spread [expr {$late_arrival - $early_arrival}]

    puts [format "clock %s: %d sinks, arrivals %.1f to %.1f ps, skew %.1f ps" $clock_name \
        [llength $arrivals] $early_arrival $late_arrival $spread]
    puts [format "  earliest %s %s at %.1f ps, latest %s %s at %.1f ps" \
        $early_kind $early_pin $early_arrival $late_kind $late_pin $late_arrival]
    set flop_spread ""
    foreach kind {flop "register file"} {
        set group [lsearch -all -inline -exact -index 2 $arrivals $kind]
        if {[llength $group] == 0} {
            continue
        }
        lassign [lindex $group 0] first first_pin
        lassign [lindex $group end] last last_pin
        puts [format "  %s pins: %d, %.1f ps at %s to %.1f ps at %s, spread %.1f ps" $kind \
            [llength $group] $first $first_pin $last $last_pin [expr {$last - $first}]]
        if {$kind eq "flop"} {
            set flop_spread [format ", flops alone %.1f ps" [expr {$last - $first}]]
        }
    }

    if {$worst eq "" || $spread > [lindex $worst 0]} {
        set worst [list $spread [format "%.1f ps on %s, from %s %s at %.1f ps to %s %s at %.1f ps%s" \
            $spread $clock_name $early_kind $early_pin $early_arrival $late_kind $late_pin $late_arrival \
            $flop_spread]]
    }
}
if {$worst eq ""} {
    verdict $name 0 "no clock sinks on [join [get_name $clocks]]"
}
lassign $worst spread figure
verdict $name [expr {$spread <= $limit}] [format "%s (%s, slow corner, limit %.0f ps)" \
    $figure $parasitics $limit]
