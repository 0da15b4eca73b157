# Threshold voltage swaps on a routed database, for the top's last rounds
# (flow/eco_vt.tcl, flow/eco_drive.tcl). Each size has one layout in all three
# flavours, so a swap changes no wire.

# Flavours from slowest to fastest.
set vt_order {R L SL}

proc vt_of {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
        return [list $stem $vt]
    }
    return {}
}

# Cells that may swap: standard cells off the clock network and not flops, whose
# library has the other flavours. The port delay cells, which earlier rounds hold
# against resizing, keep their size here and change flavour only.
proc swappable {inst {flops 0}} {
    set master [$inst getMaster]
    if {[$master isBlock] || [llength [vt_of [$master getName]]] == 0} {
        return 0
    }
    set flop [regexp {^(DFF|SDF)} [$master getName]]
    if {$flop && $flops} {
        return 1
    }
    if {$flop || [regexp {^(DHL|DLL|ICG|TAPCELL|TIE|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    set cell [get_cells [string map {\\ ""} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            return 0
        }
    }
    return 1
}

proc output_pins {inst} {
    return [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] \
        -filter "direction==output"]
}

# The worst slack of each side through an instance's outputs.
proc through_slack {inst side} {
    set worst 1e9
    foreach pin [output_pins $inst] {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc swap_vt {inst vt} {
    lassign [vt_of [[$inst getMaster] getName]] stem
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [string map {\\ ""} [$inst getName]] $stem$vt
    $inst setDoNotTouch $held
}

# The endpoint and the instances of each path under a slack, latest stage first for
# each. Path ends are read out before any other query, since a timing update frees
# them.
proc collect_paths {side corner slack_max {to {}}} {
    set paths {}
    set options [list -path_delay $side -corner $corner -slack_max $slack_max \
        -group_path_count 500 -endpoint_path_count 1]
    if {[llength $to] > 0} {
        lappend options -to $to
    }
    foreach path_end [find_timing_paths {*}$options] {
        set endpoint [get_property $path_end endpoint]
        set previous ""
        set delays {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                dict set delays $inst [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            }
            set previous $arrival
        }
        set insts [lmap {inst delay} [lsort -real -decreasing -stride 2 -index 1 $delays] {set inst}]
        lappend paths $endpoint $insts
    }
    return $paths
}

# Endpoints are flop, block and port pins, which no swap replaces.
proc endpoint_slack {endpoint side} {
    return [get_property $endpoint [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
}

# The worst setup and hold slack at a flop's data pins.
proc flop_pin_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        foreach {side name} {max setup min hold} {
            set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
            if {[string is double -strict $slack]} {
                set $name [expr {min([set $name], $slack)}]
            }
        }
    }
    return [list $setup $hold]
}
