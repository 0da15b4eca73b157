# Supply pins of an abstract in vertical bands. The drop analysis feeds a hardened
# block's current into the grid above at the middle of its pin's shapes, so that a
# single port for each rail takes the whole slice's current in on its axis. Each rail
# keeps one pin, as in the block's Liberty, DEF and GDS, and each band is a port of it
# that holds that band's part of every shape of the rail. Each band spans exactly one
# register-file column of the slice. The bands meet on a 4 nm grid, so no shape falls
# between two of them.
proc split_supply_pins {lef_file bands} {
    set channel [open $lef_file]
    set text [read $channel]
    close $channel

    set lines [split $text \n]
    set output {}
    set index 0
    while {$index < [llength $lines]} {
        set line [lindex $lines $index]
        if {![regexp {^(\s*)PIN (VDD|VSS)\s*$} $line -> indent net]} {
            lappend output $line
            incr index
            continue
        }

        # PIN BLOCK
        set body {}
        incr index
        while {![regexp "^\\s*END $net\\s*$" [lindex $lines $index]]} {
            if {$index >= [llength $lines]} {
                error "no END $net in $lef_file"
            }
            lappend body [lindex $lines $index]
            incr index
        }
        incr index
        set rects {}
        set layer ""
        foreach body_line $body {
            if {[regexp {^\s*LAYER (\S+) ;} $body_line -> layer]} {
                continue
            }
            if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body_line -> x0 y0 x1 y1]} {
                lappend rects [list $layer $x0 $y0 $x1 $y1]
            }
        }
        if {[llength $rects] == 0} {
            error "$net in $lef_file has no shapes"
        }

        # BANDS
        set left [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
        set right [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
        set edges [list $left]
        for {set band 1} {$band < $bands} {incr band} {
            lappend edges [expr {round(($left + ($right - $left) * $band / double($bands)) / 0.004) * 0.004}]
        }
        lappend edges $right
        lappend output "${indent}PIN $net" "${indent}  DIRECTION INOUT ;" \
            "${indent}  USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
        for {set band 0} {$band < $bands} {incr band} {
            set band_left [lindex $edges $band]
            set band_right [lindex $edges [expr {$band + 1}]]
            lappend output "${indent}  PORT"
            set shapes 0
            set last_layer ""
            foreach rect $rects {
                lassign $rect layer x0 y0 x1 y1
                set x0 [expr {max($x0, $band_left)}]
                set x1 [expr {min($x1, $band_right)}]
                if {$x1 - $x0 < 0.004} {
                    continue
                }
                if {$layer ne $last_layer} {
                    lappend output "${indent}    LAYER $layer ;"
                    set last_layer $layer
                }
                lappend output [format "${indent}      RECT  %.3f %s %.3f %s ;" $x0 $y0 $x1 $y1]
                incr shapes
            }
            if {$shapes == 0} {
                error "band $band of $net in $lef_file holds no shape"
            }
            lappend output "${indent}  END"
        }
        lappend output "${indent}END $net"
    }

    set channel [open $lef_file w]
    puts -nonewline $channel [join $output \n]
    close $channel
}
