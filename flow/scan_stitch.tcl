# CLOCK DOMAINS
# A flop's domain is the port found by following its clock back through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    error "the clock of [[$iterm getInst] getName] comes from no port"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $scan_master_pattern [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] [list $inst {*}[centre $inst]]
}
if {[lsort [dict keys $domains]] ne {cfg_clk core_clk}} {
    error "scan flops are clocked from [dict keys $domains], expected core_clk and cfg_clk"
}

# CHAIN ORDER
# Flops are taken in bands from south to north, and each band is walked in rows of alternating direction.
proc walk {flops} {
    global scan_walk_row dbu
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / ($scan_walk_row * $dbu))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc bands {flops count} {
    set flops [lsort -integer -index 2 $flops]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * [llength $flops] / $count}]
        set last [expr {($i + 1) * [llength $flops] / $count - 1}]
        lappend result [walk [lrange $flops $first $last]]
    }
    return $result
}

set chains [dict create $cfg_chain [walk [dict get $domains cfg_clk]]]
set core_chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    if {$i != $cfg_chain} {
        lappend core_chains $i
    }
}
foreach index $core_chains band [bands [dict get $domains core_clk] [llength $core_chains]] {
    dict set chains $index $band
}

# STITCH
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low until now, through a port buffer or straight from a tie cell.
proc drive_scan_out {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                set input [$driver findITerm A]
                set tie [$input getNet]
                $input disconnect
                $input connect $net
                remove_if_unread $tie
                return
            }
        }
        $bterm disconnect
        remove_if_unread $old
    }
    $bterm connect $net
}

proc remove_if_unread {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

dict for {index flops} $chains {
    set net [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net [$inst findITerm QN]]
    }
    drive_scan_out "scan_out\[$index\]" $net
    puts "scan chain $index: [llength $flops] flops"
}

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Buffers and inverter pairs that placement put on the
# clock gates' branch are taken out. All enable pins are then split by place into clusters, each behind a
# buffer at its centre, level by level until the port drives few enough.
proc clusters {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]
}

proc enable_pins {net {inverted 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[enable_pins $output [expr {$inverted ^ [string match INV* $master]}]]
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
        } elseif {$inverted} {
            error "the scan enable reaches [$inst getName] inverted"
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

set enable [port_net scan_en]
set sinks {}
foreach iterm [enable_pins $enable] {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $enable
    }
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $scan_master_pattern [[$inst getMaster] getName]]} {
        set se [$inst findITerm SE]
        $se connect $enable
        lappend sinks [list $se {*}[centre $inst]]
    }
}
set buffer [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set next {}
    set count 0
    foreach cluster [clusters $sinks $scan_enable_fanout] {
        set name "scan_en_l${level}_$count"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        set inst [odb::dbInst_create [ord::get_db_block] $buffer "${name}_buffer"]
        [$inst findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set input [$inst findITerm A]
        $input connect $enable
        lappend next [list $input $x $y]
        incr count
    }
    puts "scan enable level $level: $count buffers"
    set sinks $next
    incr level
}

# Every scan flop must now sit in a chain, with its enable.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $scan_master_pattern [[$inst getMaster] getName]]} continue
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "[$inst getName]/$pin is open"
        }
    }
}
