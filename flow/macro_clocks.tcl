# MACRO CLOCKS
# Each macro gets a buffer beside its clock pins, fed from the tap of the register tree whose arrival plus
# the buffer's delay comes nearest the lead that the macros need. Only nets ahead of every clock gate serve.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend nets {*}[tree_nets [$output getNet]]
        }
    }
    return $nets
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Taps: {net arrival pins} for the nets of the tree that carry the clock upright, with the places of
# their pins.
proc tree_taps {root corner} {
    set taps {}
    foreach net [tree_nets $root] {
        set driver ""
        set places {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            lappend places [iterm_centre $iterm]
        }
        if {$driver eq ""} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        lappend taps [list $net $arrival $places]
    }
    return $taps
}

proc macro_pin_arrival {inst corner} {
    global macro_clock_pins
    set times {}
    foreach name $macro_clock_pins {
        lappend times [clock_arrival [get_pins [$inst getName]/$name] $corner]
    }
    mean $times
}

set register_mean [mean_arrival [register_clock_pins core_clk] slow]
set target [expr {$register_mean - $macro_clock_lead}]
set taps [tree_taps [$block findNet core_clk] slow]
puts [format "macro clocks: register mean %.1f ps, macro target %.1f ps, %d taps" $register_mean $target [llength $taps]]

set tap_uses [dict create]
foreach inst $macro_insts {
    set first [$inst findITerm [lindex $macro_clock_pins 0]]
    lassign [iterm_centre $first] pin_x pin_y
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo + 0.6) * $dbu)}]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo - round(1.0 * $dbu)}]

    # Taps near by, with the distance to the buffer's place.
    set near {}
    foreach tap $taps {
        lassign $tap net arrival places
        set distance [tcl::mathfunc::min {*}[lmap place $places {
            expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $pin_y)) / $dbu}
        }]]
        if {$distance <= $macro_clock_reach} {
            lappend near [list $net $arrival $distance]
        }
    }
    if {![llength $near]} {
        error "no tap of the register tree lies within $macro_clock_reach um of [$inst getName]"
    }

    set name "[$inst getName]_clock"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] "${name}_buffer"]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    global_connect

    # The tap is chosen by the delay from tap to macro pins that the last try measured, over a few tries.
    set best ""
    set lag 60.0
    set tried {}
    for {set try 0} {$try < 5} {incr try} {
        set ranked {}
        foreach candidate $near {
            lassign $candidate net arrival distance
            if {$net in $tried} continue
            set uses [expr {[dict exists $tap_uses $net] ? [dict get $tap_uses $net] : 0}]
            lappend ranked [list [expr {abs($arrival + $lag - $target) + 0.3 * $distance + 10 * $uses}] $net $arrival $distance]
        }
        if {![llength $ranked]} break
        lassign [lindex [lsort -real -index 0 $ranked] 0] score tap tap_arrival tap_distance
        lappend tried $tap
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        foreach size $macro_clock_buffers {
            replace_cell $buffer $size
            estimate_parasitics -placement
            set arrival [macro_pin_arrival $inst slow]
            set miss [expr {abs($arrival - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $tap $size $tap_distance]
                set lag [expr {$arrival - $tap_arrival}]
            }
        }
        if {[lindex $best 0] < 3} break
    }
    lassign $best miss tap size distance
    dict incr tap_uses $tap
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    replace_cell $buffer $size
    set_dont_touch [list [$buffer getName]]
    puts [format "macro clocks: %s from %s (%.0f um) by %s, %.1f ps off the target" [$inst getName] [$tap getName] \
        $distance $size $miss]
}
estimate_parasitics -placement

# Later changes to the tree move the register mean. The buffers are then sized again against the new
# target, on the taps that they have.
proc retune_macro_clocks {} {
    global macro_insts macro_clock_lead macro_clock_buffers
    set target [expr {[mean_arrival [register_clock_pins core_clk] slow] - $macro_clock_lead}]
    foreach inst $macro_insts {
        set buffer [[ord::get_db_block] findInst "[$inst getName]_clock_buffer"]
        unset_dont_touch [list [$buffer getName]]
        set best ""
        foreach size $macro_clock_buffers {
            replace_cell $buffer $size
            estimate_parasitics -placement
            set miss [expr {abs([macro_pin_arrival $inst slow] - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $size]
            }
        }
        replace_cell $buffer [lindex $best 1]
        set_dont_touch [list [$buffer getName]]
        puts [format "macro clocks: %s by %s, %.1f ps off the target of %.1f ps" [$inst getName] [lindex $best 1] \
            [lindex $best 0] $target]
    }
    estimate_parasitics -placement
}
