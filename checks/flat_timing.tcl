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
set flat_check timing
if {[info exists ::env(FLAT_CHECK)]} {
    set flat_check $::env(FLAT_CHECK)
}
set check flat_${flat_check}_${mode}_$corner.$top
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
set annotation_file $out_dir/$check.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set sections {}
set unannotated {}
set partly {}
set partial 0
foreach line [split [read $channel] \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        lappend sections whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        lappend sections partial
    } elseif {[regexp {^ (\S+)$} $line -> driver] && [llength $sections] > 0} {
        if {[lindex $sections end] eq "partial"} {
            lappend partly $driver
        } elseif {[has_load $driver]} {
            lappend unannotated $driver
        }
    } elseif {![regexp {^(  \S+)?$} $line]} {
        verdict $check 0 "unparsed line in $annotation_file: $line"
    }
}
close $channel
if {$sections ne {whole partial}} {
    verdict $check 0 "no unannotated and partially annotated sections in $annotation_file"
}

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
# The spread of clock arrivals over every sink of the top and of each copy, flops and
# register files alike, for core_clk and for each stagger group's clock in shift.
# all_registers gives only one of a register file's two clock pins, so both are taken
# from the macro. Only rising edges are read, which leaves out the tdo flop, the one
# falling-edge sink (scan_clk_0 in shift). Its paths run half a period and keep 2 ns of
# hold margin.
set limit 100.0                         ;# ps
if {$flat_check eq "skew"} {
    if {$placed} {
        verdict $check 0 "ideal clocks: a placed database has no clock tree"
    }
    if {[llength $unannotated] > 0} {
        verdict $check 0 "[llength $unannotated] loaded drivers without parasitics, first\
            [lindex $unannotated 0]"
    }

    # Clock sinks
    set clocks [get_clocks -quiet {core_clk scan_clk*}]
    set sinks [dict create]
    foreach clock $clocks {
        set clock_sinks {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ne $regfile_master} {
                lappend clock_sinks [list $pin flop]
            }
        }
        dict set sinks [get_name $clock] $clock_sinks
    }
    foreach regfile [get_cells -quiet -hierarchical -filter "ref_name == $regfile_master" *] {
        set regfile_pins [get_pins -quiet -of_objects $regfile -filter "is_clock"]
        if {[llength $regfile_pins] == 0} {
            verdict $check 0 "no clock pin found on register file [get_full_name $regfile]"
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
                verdict $check 0 "register file clock pin [get_full_name $pin] is on no checked clock"
            }
        }
    }

    # Partly annotated clock nets
    # A clock net whose parasitics miss a load gives that load no wire, so a partly
    # annotated driver on the clock network fails the check.
    set clock_sources {}
    foreach clock $clocks {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    foreach driver $partly {
        set pin [get_pins -quiet $driver]
        if {$driver in $clock_sources || ([llength $pin] > 0 && [llength [get_property $pin clocks]] > 0)} {
            verdict $check 0 "clock network driver $driver partly annotated"
        }
    }

    # Stagger groups
    # The top and copies 0 and 1 are on scan_clk_0, copies 2g and 2g+1 on scan_clk_g.
    # Every copy must show sinks, and in shift only on its own group's clock.
    set copy_names [lmap copy $copies {get_full_name $copy}]
    set owners {}
    dict for {clock_name clock_sinks} $sinks {
        set group ""
        regexp {^scan_clk_(\d+)$} $clock_name -> group
        foreach sink $clock_sinks {
            set pin_name [get_full_name [lindex $sink 0]]
            set owner [lindex [split $pin_name /] 0]
            if {$owner ni $copy_names} {
                set owner top
            }
            dict set owners $owner 1
            if {$group eq ""} {
                continue
            }
            if {$owner eq "top"} {
                set owner_group 0
            } elseif {[regexp {_(\d+)$} $owner -> index]} {
                set owner_group [expr {$index / 2}]
            } else {
                verdict $check 0 "no copy number in $owner, so its stagger group is unknown"
            }
            if {$owner_group != $group} {
                verdict $check 0 "$pin_name of stagger group $owner_group is on $clock_name"
            }
        }
    }
    foreach copy_name $copy_names {
        if {![dict exists $owners $copy_name]} {
            verdict $check 0 "no clock sink of $copy_name on [join [get_name $clocks]]"
        }
    }

    # Arrival spread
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
                $spread $clock_name $early_kind $early_pin $early_arrival $late_kind $late_pin \
                $late_arrival $flop_spread]]
        }
    }
    if {$worst eq ""} {
        verdict $check 0 "no clock sinks on core_clk or scan_clk in mode $mode"
    }
    lassign $worst spread figure
    verdict $check [expr {$spread <= $limit}] [format \
        "%s (flat, both netlists and SPEF, %s corner, limit %.0f ps)" $figure $corner $limit]
}

# ARRIVALS
# With FLAT_CHECK=arrivals the script only reports the clock arrival of each group of
# flip-flops (each copy's flops and register files, and the top's flops by the first
# level of their instance names), the figures from which the top's tree targets are
# set. It judges nothing.
if {$flat_check eq "arrivals"} {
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
