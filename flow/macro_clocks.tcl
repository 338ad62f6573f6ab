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

# Core M5 strap pairs as {x centre, y low, y high}: a VDD and a VSS strap of the core grid side by side.
# The macro grid's own straps are wider and are left out.
proc core_strap_pairs {} {
    global dbu
    set block [ord::get_db_block]
    set straps [dict create VDD {} VSS {}]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box getDX] > round(0.2 * $dbu) || [$box getDY] <= [$box getDX]} continue
                dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set pairs {}
    foreach vdd [dict get $straps VDD] {
        lassign $vdd x y0 y1
        foreach vss [dict get $straps VSS] {
            lassign $vss other low high
            if {abs($other - $x) < round(0.3 * $dbu) && $low < $y1 && $high > $y0} {
                lappend pairs [list [expr {($x + $other) / 2}] [expr {max($y0, $low)}] [expr {min($y1, $high)}]]
            }
        }
    }
    return $pairs
}

# The centre of the nearest strap pair beyond the halo on the pin side of a macro, at the height of its
# clock pin.
proc strap_pair_beside {inst pin_y pairs} {
    global dbu macro_halo
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set best ""
    foreach pair $pairs {
        lassign $pair x y0 y1
        if {$pin_y < $y0 || $pin_y > $y1} continue
        if {[$inst getOrient] eq "MY"} {
            set distance [expr {$x - [$box xMax] - $halo}]
        } else {
            set distance [expr {[$box xMin] - $halo - $x}]
        }
        if {$distance > 0 && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $x]
        }
    }
    if {$best eq ""} {
        error "no core strap pair beside [$inst getName] at y [expr {double($pin_y) / $dbu}] um"
    }
    lindex $best 1
}

set register_mean [mean_arrival [register_clock_pins core_clk] slow]
set target [expr {$register_mean - $macro_clock_lead}]
set taps [tree_taps [$block findNet core_clk] slow]
puts [format "macro clocks: register mean %.1f ps, macro target %.1f ps, %d taps" $register_mean $target [llength $taps]]

set tap_uses [dict create]
if {$macro_clock_on_straps} {
    set strap_pairs [core_strap_pairs]
}
foreach inst $macro_insts {
    set first [$inst findITerm [lindex $macro_clock_pins 0]]
    lassign [iterm_centre $first] pin_x pin_y
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo + 0.6) * $dbu)}]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo - round(1.0 * $dbu)}]

    # Between the halo and the first strap the rails are fed from one end only, and the buffer's current
    # dropped up to 7 mV more there than on the straps.
    if {$macro_clock_on_straps} {
        set buffer_width [[[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] getWidth]
        set x [expr {[strap_pair_beside $inst $pin_y $strap_pairs] - $buffer_width / 2}]
    }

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
