source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set pin_revision [expr {[info exists ::env(PIN_REVISION)] ? $::env(PIN_REVISION) : "base"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

# UTILIZATION
set core [$block getCoreArea]
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $size}]
    } else {
        set cells [expr {$cells + $size}]
    }
}
set placed [expr {($cells + $taps + $macros) / [area $core]}]
judge utilization [expr {abs($placed - $placed_utilization_target) <= 0.02}] \
    [format "%.1f%% placed (target %.0f%%, for %.0f%% after routing)" \
        [expr {100 * $placed}] [expr {100 * $placed_utilization_target}] [expr {100 * $layout_utilization}]]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
judge outline [expr {abs($aspect - $outline_aspect) < 0.02}] \
    [format "%.1f x %.1f um, %.3f:1 north-south" [um [$die dx]] [um [$die dy]] $aspect]

# MACROS
source flow/macro_roles.tcl
lassign [macro_roles] banks queue
set grid [[ord::get_db_tech] getManufacturingGrid]
set stripe_height [expr {([um [$die dy]] - $control_band) / $bank_count}]
set wrong {}
dict for {bank roles} $banks {
    set west 0
    foreach role $bank_roles {
        set inst [dict get $roles $role]
        set box [$inst getBBox]
        set y0 [expr {$control_band + $bank * $stripe_height}]
        if {[$inst getOrient] ne [dict get $role_orient $role]} {
            lappend wrong "[$inst getName] is [$inst getOrient], not [dict get $role_orient $role]"
        }
        if {[um [$box yMin]] < $y0 || [um [$box yMax]] > $y0 + $stripe_height} {
            lappend wrong "[$inst getName] leaves the stripe of bank $bank"
        }
        if {[$box xMin] < $west} {
            lappend wrong "[$inst getName] is out of order in bank $bank"
        }
        set west [$box xMax]
    }
}
foreach inst $queue {
    if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] is [$inst getOrient], not R0"
    }
    if {[um [[$inst getBBox] xMin]] < [um [$die dx]] - $notification_column} {
        lappend wrong "[$inst getName] is outside the notification column"
    }
}
foreach inst [concat {*}[dict values [dict map {bank roles} $banks {dict values $roles}]] $queue] {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend wrong "[$inst getName] is off the manufacturing grid"
    }
}
# Each loop channel, between T0 and C0 and between T1 and C1, keeps room for the loop logic and its spares.
set narrowest ""
dict for {bank roles} $banks {
    foreach {west east} {T0 C0 T1 C1} {
        set channel [um [expr {[[[dict get $roles $east] getBBox] xMin] - [[[dict get $roles $west] getBBox] xMax]}]]
        if {$narrowest eq "" || $channel < $narrowest} {
            set narrowest $channel
        }
    }
}
judge channels [expr {$narrowest >= $loop_channel_floor}] \
    [format "narrowest loop channel %.2f um (at least %.1f um)" $narrowest $loop_channel_floor]

judge macros [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "18 upright, on the grid, pins facing their logic"}]

# KEEP-OUTS
# No cell stands in a macro's halo, and the strip along its pin edge keeps room for later cells.
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($pin_keepout_width * $dbu)}]
set intruders 0
set worst_strip 0.0
set blocks [concat {*}[dict values [dict map {bank roles} $banks {dict values $roles}]] $queue]
foreach inst $blocks {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $halo}]
    } else {
        set x0 [expr {[$box xMin] - $halo - $strip}]
    }
    lappend strips [list $x0 [$box yMin] [expr {$x0 + $strip}] [$box yMax] 0.0]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach keepout $halos {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
        }
    }
    set index 0
    foreach keepout $strips {
        lassign $keepout x0 y0 x1 y1 used
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            lset strips $index 4 [expr {$used + double($dx) * $dy}]
        }
        incr index
    }
}
foreach keepout $strips {
    lassign $keepout x0 y0 x1 y1 used
    set worst_strip [expr {max($worst_strip, $used / (double($x1 - $x0) * ($y1 - $y0)))}]
}
judge keep-outs [expr {$intruders == 0 && 100 * $worst_strip <= $pin_keepout_density + 10}] \
    [format "%d cells in macro halos; pin strips at most %.0f%% full (limit %d%%)" $intruders \
        [expr {100 * $worst_strip}] [expr {$pin_keepout_density + 10}]]

# PIN SIDES
set macro_height [um [[[ord::get_db] findMaster $macro_master] getHeight]]
source flow/pin_table.tcl
set wrong {}
set counted 0
foreach row $pin_rows {
    lassign $row edge start end ports
    set last -1
    foreach port $ports {
        incr counted
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            lappend wrong "$port has no pin"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            west  { set on [expr {[$box xMin] == [$die xMin]}]; set at $y }
            east  { set on [expr {[$box xMax] == [$die xMax]}]; set at $y }
            south { set on [expr {[$box yMin] == [$die yMin]}]; set at $x }
            north { set on [expr {[$box yMax] == [$die yMax]}]; set at $x }
        }
        if {!$on || $at < $start - 0.5 || $at > $end + 0.5 || $at <= $last} {
            lappend wrong "$port at ([format %.2f $x], [format %.2f $y]) is not in its place on the $edge edge"
        }
        set last $at
    }
}
judge pins [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "$counted pins on their edges in order, revision $pin_revision"}]

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN to scan_out, and every flop's clock back to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return "none"
}

# SI pins behind the net, through the buffers and inverter pairs that repair may have put in.
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[scan_loads $out [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    return $loads
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp $scan_master_pattern $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        judge "scan flops" 0 "[$inst getName] is a $name"
    }
}
set chained 0
set wrong {}
set summary {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set clocks {}
    set length 0
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            if {[llength $loads] > 1} {
                lappend wrong "chain $index forks after $length flops"
            }
            break
        }
        set flop [lindex $loads 0]
        dict set clocks [clock_port [$flop findITerm CLK]] 1
        incr length
        if {$length > $scan_flops} {
            lappend wrong "chain $index loops"
            break
        }
        set net [[$flop findITerm QN] getNet]
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$index\]"]} {
        lappend wrong "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $clocks] != 1} {
        lappend wrong "chain $index runs on [dict keys $clocks]"
    }
    incr chained $length
    lappend summary "$index:[dict keys $clocks]:$length"
}
if {$chained != $scan_flops} {
    lappend wrong "$chained of $scan_flops scan flops are in chains"
}
judge "scan chains" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$scan_chain_count chains, $scan_flops flops, [join $summary { }]"}]

# ROUTING LAYERS
# Neither the flow's settings nor any pin or supply wire of the design may go above the top routing layer.
set tech [ord::get_db_tech]
set top [[$tech findLayer $top_routing_layer] getRoutingLevel]
set wrong {}
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top} {
            lappend wrong "the flow routes on $layer"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend wrong "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                lappend wrong "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
}
judge "routing layers" [expr {![llength $wrong] && $top_routing_layer eq "M7"}] \
    [expr {[llength $wrong] ? [lindex $wrong 0] : "signals $signal_layers, clocks $clock_layers, nothing above $top_routing_layer"}]

if {$failures} {
    puts "floorplan check: $failures FAILED"
    exit 1
}
puts "floorplan check: all passed"
