source flow/lib/platform.tcl
source checks/parasitics.tcl

proc verdict {name passed figure} {
    puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set block $::env(BLOCK)
# The SDCs run in this scope and set 'name' themselves.
set check flat_timing_${mode}_$corner.$top
set inputs [list $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_SPEF) \
    $::env(STITCHED_SPEF)]
foreach input [concat $inputs $::env(SDC_FILES)] {
    if {![file exists $input]} {
        verdict $check 0 "missing $input"
    }
}

# LIBRARIES AND NETLISTS
# One corner a session, so that every delay is of that corner.
suppress_msg 1212
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
read_liberty $regfile_lib
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

set copies [get_cells -filter "ref_name == $block" *]
if {[llength $copies] == 0} {
    verdict $check 0 "no instance of $block in $top"
}

# PARASITICS
# Every copy of the block has the same layout, so each reads the block's SPEF.
foreach copy $copies {
    read_parasitics $::env(BLOCK_SPEF) -path [get_full_name $copy]
}
read_parasitics $::env(TOP_SPEF)

# A net that crosses into a copy gets only one side's parasitics from the two reads
# above. The stitched SPEF holds each such net joined at the boundary and is read last,
# so that its network replaces both parts.
read_parasitics $::env(STITCHED_SPEF)

# A driver with no load, such as an open scan end, needs no parasitics. The netlists
# name the net of a port after the port.
proc has_load {name} {
    if {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {[llength $net] == 0} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

# Drivers with no parasitics at all are faults. A partly annotated driver has a load
# that its network does not reach, and the count stands in the figure.
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set annotation_file $out_dir/${mode}_$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set section ""
set partial 0
set unannotated {}
foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
    } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
        set section partial
    } elseif {$section eq "whole" && [string trim $line] ne "" && [has_load [string trim $line]]} {
        lappend unannotated [string trim $line]
    }
}
close $channel

# CONSTRAINTS
# A placed database has no clock tree yet, so its clocks stay ideal.
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
set ::clock_tree_built [expr {!$placed}]
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
if {!$placed} {
    set_propagated_clock [all_clocks]
}

# FLAT SKEW
# With FLAT_CHECK=skew the figure is the spread of clock arrivals over every flip-flop
# of the top and of each copy, for each of core_clk and the stagger groups' clocks.
# The register files run early by design and are left out.
set limit 100.0                         ;# ps
if {[info exists ::env(FLAT_CHECK)] && $::env(FLAT_CHECK) eq "skew"} {
    set check flat_skew_${mode}_$corner.$top
    if {$placed} {
        verdict $check 0 "ideal clocks: a placed database has no clock tree"
    }
    set worst 0.0
    set worst_clock ""
    foreach clock [get_clocks -quiet {core_clk scan_clk*}] {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ne $regfile_master} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        puts [format "clock %s: %d flops, %.1f to %.1f ps, skew %.1f ps" [get_name $clock] \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $spread]
        if {$worst_clock eq "" || $spread > $worst} {
            set worst $spread
            set worst_clock [get_name $clock]
        }
    }
    if {$worst_clock eq ""} {
        verdict $check 0 "no flip-flops on core_clk or scan_clk in mode $mode"
    }
    verdict $check [expr {$worst <= $limit}] [format \
        "%.1f ps on %s (flat, both netlists and SPEF, %s corner, limit %.0f ps)" \
        $worst $worst_clock $corner $limit]
}

# ARRIVALS
# With FLAT_CHECK=arrivals the script only reports the clock arrival of each group of
# flip-flops (each copy's flops and register files, and the top's flops by the first
# level of their instance names), the figures from which the top's tree targets are
# set. It judges nothing.
if {[info exists ::env(FLAT_CHECK)] && $::env(FLAT_CHECK) eq "arrivals"} {
    foreach clock [get_clocks -quiet {core_clk scan_clk*}] {
        set groups {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set parts [split $name /]
            if {[llength $parts] > 1 && [string match u_slice_* [lindex $parts 0]]} {
                set group [lindex $parts 0]
                if {[get_property $cell ref_name] eq $regfile_master} {
                    append group " regfiles"
                }
            } else {
                set group [lindex [split [lindex $parts 0] .] 0]
                regsub {\[.*$} $group "" group
                regsub {_q$|_reg$} $group "" group
            }
            dict lappend groups $group [get_property $pin arrival_max_rise]
        }
        foreach copy $copies {
            set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $copy]/clk] \
                -filter "direction == input"]
            if {[llength $loads] > 0} {
                puts [format "ARRIVAL %s %s %s clock pin: %.1f ps at %s" $corner [get_name $clock] \
                    [get_full_name $copy] [get_property [lindex $loads 0] arrival_max_rise] \
                    [get_full_name [lindex $loads 0]]]
            }
        }
        dict for {group arrivals} $groups {
            set arrivals [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts [format "ARRIVAL %s %s %s: %d flops, mean %.1f ps, %.1f to %.1f ps" \
                $corner [get_name $clock] $group [llength $arrivals] $mean \
                [lindex $arrivals 0] [lindex $arrivals end]]
        }
    }
    exit 0
}

# SLACK
set report $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance} >> $report
report_checks -path_delay min -fields {slew capacitance} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format end
report_checks -path_delay min -format end

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set source [expr {$placed ? "placed, estimated parasitics, ideal clocks" : "final netlists and SPEF"}]
set figure [format "setup %.1f ps, hold %.1f ps (%s, %d copies of %s, %d drivers partly annotated)" \
    $setup $hold $source [llength $copies] $block $partial]
if {[llength $unannotated] > 0} {
    puts "loaded drivers without parasitics: [lrange $unannotated 0 9]"
    verdict $check 0 "[llength $unannotated] loaded drivers without parasitics, $figure"
}
verdict $check [expr {$setup >= 0 && $hold >= 0}] $figure
