set level $::env(LEVEL)
source flow/lib/platform.tcl
source flow/$level/setup.tcl

set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc read_physical_libraries {} {
    global tech_lef regfile_lef block_lefs
    read_lef -tech $tech_lef
    foreach lef [cell_lefs] {
        read_lef -library $lef
    }
    read_lef -library $regfile_lef
    foreach lef $block_lefs {
        read_lef -library $lef
    }
}

# Cell libraries go first, so that the session keeps their ps and fF units.
proc read_timing_libraries {corners} {
    global regfile_lib block_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [cell_libs $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $regfile_lib
        foreach block [dict keys $block_libs] {
            read_liberty -corner $corner [dict get $block_libs $block $corner]
        }
    }
}

# A constraint that matches nothing, an unclocked register or an unconstrained
# endpoint stops the stage. Scan inputs that nothing drives yet are let through until
# the chains are stitched.
proc read_constraints {} {
    global platform_dir
    utl::redirectStringBegin
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set sdc_log [utl::redirectStringEnd]
    puts -nonewline $sdc_log
    source $platform_dir/setRC.tcl

    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set setup_log [utl::redirectStringEnd]

    set open_scan_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            dict set open_scan_inputs [string map {\\ ""} [$inst getName]]/SI 1
        }
    }

    set problems [regexp -all -inline -line {^.*not found.*$} $sdc_log]
    set heading ""
    foreach line [split $setup_log \n] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb heading]} {
            continue
        }
        set pin [string trim $line]
        if {$pin eq "" || $heading eq ""} {
            continue
        }
        if {[dict exists $open_scan_inputs $pin]} {
            continue
        }
        lappend problems "$heading: $pin"
    }
    if {[llength $problems] > 0} {
        puts [join [lrange $problems 0 19] \n]
        error "[llength $problems] constraint problems"
    }
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

# Repair can put a buffer on a wire that crosses a hardened block or a macro, where
# no row lies within the legalizer's reach, and legalization then fails (DPL-0036 on
# a top buffer over the middle of a slice). Such a cell first moves to the nearer
# edge of the block inside the core, outside its halo, in the same column.
proc legalize {displacement} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set halo [expr {round(1.0 * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set core [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set height [[$inst getMaster] getHeight]
                set below [expr {$y0 - $height}]
                set new_y [expr {$y - $y0 < $y1 - $y ? $below : $y1}]
                if {$new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
                    set new_y [expr {$new_y == $below ? $y1 : $below}]
                }
                $inst setLocation [$box xMin] $new_y
                incr moved
                break
            }
        }
    }
    if {$moved > 0} {
        puts "legalize: $moved cells moved off hardened blocks and macros"
    }
    detailed_placement -max_displacement $displacement
}
