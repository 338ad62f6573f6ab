source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $::env(THREADS)

# STEPS
# Each step saves its database, and ECO_FROM starts the script again at a step from the database saved
# before it.
set steps {pins repair route final}
set saved {base/acn.odb 1_pins.odb 2_repair.odb 3_route.odb}
set from [lsearch $steps [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "pins"}]]
if {$from < 0} {
    error "ECO_FROM must be one of $steps"
}
proc runs {step} {
    expr {[lsearch $::steps $step] >= $::from}
}
proc step_time {step start} {
    puts [format "eco %s: %d s" $step [expr {[clock seconds] - $start}]]
}

# DESIGN
set eco $::env(STAGE_DIR)
set reports $eco/reports
file mkdir $reports $eco/final
source flow/corners.tcl
read_db $eco/[lindex $saved $from]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/clock_arrival.tcl
source flow/stage_report.tcl
source eco/held_wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NORTH PORTS
# The ports that revision B moves are the north row of its pin table, grouped here by port and direction.
set pin_revision B
source flow/pin_table.tcl
set north_ports [lindex [lsearch -inline -index 0 $pin_rows north] 3]
set north_groups [dict create]
foreach port $north_ports {
    regexp {^[^_]+} $port prefix
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
        dict lappend north_groups "$prefix inputs" $port
    } else {
        dict lappend north_groups "$prefix outputs" $port
    }
}

# Worst slack of each group, setup at the slow corner and hold at both, then each group's worst setup path at
# the slow corner and worst hold path at the fast corner.
proc report_north_paths {file label} {
    global north_groups
    set report [open $file w]
    puts $report "North pins of ports 2 and 3, $label"
    puts $report [format "%-16s %12s %12s %12s" ports "setup slow" "hold slow" "hold fast"]
    dict for {name ports} $north_groups {
        set direction [expr {[string match *inputs $name] ? "-from" : "-to"}]
        set row [list $name]
        foreach {side corner} {max slow min slow min fast} {
            set path_end [find_timing_paths $direction [get_ports $ports] -path_delay $side -scenes $corner -sort_by_slack]
            lappend row [format %.1f [get_property [lindex $path_end 0] slack]]
        }
        puts $report [format "%-16s %12s %12s %12s" {*}$row]
    }
    close $report
    dict for {name ports} $north_groups {
        set direction [expr {[string match *inputs $name] ? "-from" : "-to"}]
        foreach {side corner} {max slow min fast} {
            report_checks $direction [get_ports $ports] -path_delay $side -scenes $corner -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $file
        }
    }
}

# Shapes of a port's pins, to compare.
proc pin_shapes {bterm} {
    lmap pin [$bterm getBPins] {
        lmap box [$pin getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# PINS
# Only the north row may change, so every other pin's shapes are compared before and after.
if {[runs pins]} {
    set start [clock seconds]
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        dict set shapes [$bterm getName] [pin_shapes $bterm]
    }
    source flow/pins_revb.tcl
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ni $north_ports && [pin_shapes $bterm] ne [dict get $shapes [$bterm getName]]} {
            error "pin [$bterm getName] is not in the north row but changed"
        }
    }
    write_db $eco/1_pins.odb
    step_time pins $start
}

# REPAIR
if {[runs repair]} {
    set start [clock seconds]
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
    global_route -start_incremental

    # PORT BUFFERS
    # Each north port has the buffer that the clock tree stage put at its pin. It goes to the top row, under its
    # new pin, and the legalizer finds it a free site in the thinly filled strip there.
    set top_row [lindex [$block getRows] 0]
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
            set top_row $row
        }
    }
    set site_width [[$top_row getSite] getWidth]
    set port_buffers {}
    set moved_buffers [dict create]
    foreach port $north_ports {
        set bterm [$block findBTerm $port]
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} {
            error "port $port has [llength $iterms] cell pins on its net, not its buffer alone"
        }
        set buffer [[lindex $iterms 0] getInst]
        set pin_box [$bterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$buffer getMaster] getWidth]) / 2}]
        $buffer setOrient [$top_row getOrient]
        $buffer setLocation [expr {$x / $site_width * $site_width}] [lindex [$top_row getOrigin] 1]
        lappend port_buffers $buffer
        dict set moved_buffers [$buffer getName] 1
    }

    # PARASITICS
    # Nets on the moved buffers take placement estimates, and every other net keeps the base's extraction. The
    # timer adds a moved cell's distance to the extracted load of its nets, which fits a far load but not a
    # port net whose pin and buffer moved together, so those nets are estimated whole.
    set moved_nets [dict create]
    foreach buffer $port_buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set moved_nets [string map {\\ {}} [$net getName]] 1
            }
        }
    }
    # The copy of the base's parasitics leaves those nets out, found by their index in its name map.
    set in [open $eco/base/acn.spef]
    set out [open $eco/base/acn_kept.spef w]
    set mapping 0
    set skip 0
    set dropped [dict create]
    while {[gets $in line] >= 0} {
        if {$skip} {
            set skip [expr {$line ne "*END"}]
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set name [lindex [split $line] 1]
            if {[dict exists $dropped $name] || [dict exists $moved_nets [string map {\\ {}} $name]]} {
                set skip 1
                continue
            }
        } elseif {$line eq "*NAME_MAP"} {
            set mapping 1
        } elseif {$mapping && [regexp {^(\*\d+) (.+)$} $line -> index name]} {
            if {[dict exists $moved_nets [string map {\\ {}} $name]]} {
                dict set dropped $index 1
            }
        } elseif {[string match {\**} $line]} {
            set mapping 0
        }
        puts $out $line
    }
    close $in
    close $out
    if {[dict size $dropped] != [dict size $moved_nets]} {
        error "the base parasitics name [dict size $dropped] of the [dict size $moved_nets] nets on the moved buffers"
    }
    estimate_parasitics -placement
    read_spef -corner slow $eco/base/acn_kept.spef
    read_spef -corner fast $eco/base/acn_kept.spef
    # The budgets count from the mean clock arrival, which the constraints take from the timer when read.
    read_sdc $::env(FUNC_SDC)

    # FREE CELLS
    # Repair may change only the cells between the ports and their first registers: the ports' buffers, the
    # logic behind them and those registers. The request inputs and the notification outputs have new budgets,
    # and the north outputs new pins. Every other cell and net is kept from repair and locked in place.
    set registers [dict create]
    foreach cell [all_registers] {
        dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
    set changed_ports [lsort -unique [concat $north_ports \
        [lsearch -all -inline -regexp $port_names {^(req[0-9]_(valid|data)|ntf_(valid|data))}]]]
    set free [dict create]
    set free_nets [dict create]
    foreach port $changed_ports {
        set bterm [$block findBTerm $port]
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        dict set free [$buffer getName] 1
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $buffer]
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
                if {$forward != [$iterm isOutputSignal]} continue
                if {[$net getBTermCount]} continue
                dict set free_nets [$net getName] 1
                foreach other [$net getITerms] {
                    if {$forward == [$other isOutputSignal]} continue
                    set next [$other getInst]
                    if {[dict exists $free [$next getName]] || [[$next getMaster] isBlock]} continue
                    # Clock gates are sequential but no registers, so they stay with the frozen tree.
                    if {[[$next getMaster] isSequential]} {
                        if {[dict exists $registers [$next getName]]} {
                            dict set free [$next getName] 1
                        }
                        continue
                    }
                    dict set free [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    puts "eco: [llength $changed_ports] ports, [dict size $free] free cells, [dict size $free_nets] free nets"
    set free_cell_nets [dict create]
    foreach name [dict keys $free] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict lappend free_cell_nets $name [[$iterm getNet] getName]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set touch_nets [dict create]
    foreach net [$block getNets] {
        dict set touch_nets [$net getName] [$net isDoNotTouch]
        if {![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    # TIMING
    # Setup repair keeps the logic and the clock tree as they are. A hold margin just under zero pads no end
    # that already meets hold, so hold buffers go only where a path misses. Without a setup margin, port 0's
    # reserved-bit check, which carries the base's hold buffers, was left at +3.5 ps under the 520 ps budget,
    # within what the sign-off timer may differ by. A cell that repair makes wider is moved by the legalizer,
    # which the frozen placement forbids, so setup repair swaps threshold voltages and buffers but sizes
    # nothing.
    set setup_margin 15                      ;# ps
    repair_design
    repair_timing -setup -skip_last_gasp -skip_pin_swap -setup_margin $setup_margin \
        -sequence {vt_swap buffer unbuffer}

    # FASTER CELLS ON SHORT PATHS
    # Repair stops at its worst end and can leave others short of the margin. Their paths carry the base's
    # hold buffers, which were sized against the base revision's budget. Each free cell on such a path, in
    # path order, takes the SLVT form of its cell until the path has faster_margin, and keeps it only while
    # the path's end still meets hold at the fast corner by hold_floor. The margin is wider than repair's,
    # because routing the touched nets took up to 8 ps from these paths.
    set faster_margin 25                      ;# ps
    set hold_floor 10                         ;# ps
    set faster 0
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $faster_margin] {
        set endpoint [get_property $end endpoint]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property -object_type pin $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {![dict exists $free $name] || [$inst isDoNotTouch] || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} {
                continue
            }
            if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
            replace_cell $name ${stem}SL
            set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0] slack]
            if {$hold < $hold_floor} {
                replace_cell $name $master
                continue
            }
            incr faster
            set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0] slack]
            if {$setup >= $faster_margin} break
        }
    }
    puts "eco: $faster cells on short paths made SLVT"
    repair_timing -hold -hold_margin -0.1

    # LEGALIZE
    # Only new, resized and moved cells may move, so the free cells that stayed as they were are locked too.
    proc changed_cells {} {
        global block before moved_buffers
        set cells {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [dict exists $moved_buffers $name]} {
                lappend cells $inst
            } elseif {[lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                lappend cells $inst
            }
        }
        return $cells
    }
    set movable [dict create]
    foreach inst [changed_cells] {
        dict set movable [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
            $inst setDoNotTouch [lindex [dict get $before $name] 3]
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $touch_nets [$net getName]]} {
            $net setDoNotTouch [dict get $touch_nets [$net getName]]
        }
    }
    check_placement -verbose
    set changed [changed_cells]
    set removed {}
    foreach name [dict keys $free_cell_nets] {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }

    # REPORTS
    set changes [open $reports/revb_changes.rpt w]
    puts $changes [format "%-60s %-8s %-24s %s" cell change base eco]
    foreach inst $changed {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            puts $changes [format "%-60s %-8s %-24s %s" $name added - $master]
        } elseif {[lindex [dict get $before $name] 0] ne $master} {
            puts $changes [format "%-60s %-8s %-24s %s" $name resized [lindex [dict get $before $name] 0] $master]
        } else {
            puts $changes [format "%-60s %-8s %-24s %s" $name moved $master $master]
        }
    }
    foreach name $removed {
        puts $changes [format "%-60s %-8s %-24s %s" $name removed [lindex [dict get $before $name] 0] -]
    }
    close $changes
    report_north_paths $reports/revb_north_placed.rpt "placed, before routing"
    stage_report revb_repair

    # GLOBAL ROUTE
    # Every net on a new, resized or moved cell, and every net that a removed cell left, loses its wires and is
    # routed again. A cell that only took another threshold voltage in place keeps pins of the same shapes, so
    # its nets keep their wires.
    proc same_pins {old new} {
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
            return 0
        }
        foreach mterm [$old getMTerms] {
            set other [$new findMTerm [$mterm getName]]
            if {$other eq "NULL"} {
                return 0
            }
            set box [$mterm getBBox]
            set other_box [$other getBBox]
            foreach side {xMin yMin xMax yMax} {
                if {[$box $side] != [$other_box $side]} {
                    return 0
                }
            }
        }
        return 1
    }
    set rerouted [dict create]
    foreach inst $changed {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] &&
                ![dict exists $moved_buffers $name]} {
            set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
            if {[same_pins $old [$inst getMaster]]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    foreach name $removed {
        foreach net_name [dict get $free_cell_nets $name] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set rerouted $net_name $net
            }
        }
    }
    foreach net [dict values $rerouted] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts [format "eco: %d cells new, resized or moved, %d removed, %d nets to route again" \
        [llength $changed] [llength $removed] [dict size $rerouted]]
    write_db $eco/2_repair.odb
    step_time repair $start
}

# DETAILED ROUTE
# The router also rips up and moves wires beside its new routes, clock wires included, and neither fixed wires
# nor dont_touch keep it from that. The clock nets are therefore held as special nets while the rest is routed:
# each clock wire is detached from its net, its shapes stand as special wires, and both are swapped back after
# routing. Signal nets stay free, since holding them too made the new port routes detour round fixed wires
# (port 2's inputs at 1.1 GHz fell from +34.1 to +12.4 ps of setup).
if {[runs route]} {
    set start [clock seconds]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
    set held [hold_wires $clock_nets]
    puts "eco: [expr {[llength $held] / 2}] nets held"

    # Held clock wires no longer give way, and the new routes then ran on the next track beside them for tens of
    # microns, which moved 266 sinks by up to 8.6 ps at SS. The nets to route keep one free track to every
    # neighbour instead.
    create_ndr -name eco_spacing -spacing *2
    set spaced 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            assign_ndr -ndr eco_spacing -net [$net getName]
            incr spaced
        }
    }
    puts "eco: $spaced nets to route with double spacing"
    detailed_route -output_drc $reports/revb_route_drc.rpt -verbose 1
    release_wires $held
    set drc [open $reports/revb_route_drc.rpt]
    puts "eco: [regexp -all -line {^violation type:} [read $drc]] router violations"
    close $drc
    filler_placement $fill_cells
    global_connect

    check_placement -verbose
    source flow/check_macros.tcl
    source flow/check_supply.tcl
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    write_db $eco/3_route.odb
    step_time route $start
}

# FINAL
# The database and DEF are written before extraction, which drops the router's patches.
if {[runs final]} {
    set start [clock seconds]
    write_db $eco/final/acn.odb
    write_def $eco/final/acn.def
    write_verilog -remove_cells [concat $tap_master $fill_cells] $eco/final/acn.v

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
    write_spef $eco/final/acn.spef
    read_spef $eco/final/acn.spef
    read_sdc $::env(FUNC_SDC)
    report_north_paths $reports/revb_north_routed.rpt "routed and extracted"
    stage_report revb
    step_time final $start
}
