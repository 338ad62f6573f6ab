source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $::env(THREADS)

# DESIGN
# The start is the routed database of a base or of revision B. Nothing is added, removed, moved or resized:
# the change is made of spare cells and wires alone.
set metal $::env(STAGE_DIR)
set reports $metal/reports
file mkdir $reports $metal/final
source flow/corners.tcl
read_db $::env(METAL_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/clock_arrival.tcl
source flow/stage_report.tcl
source eco/held_wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ~ENABLE nets that the change must cut run the port column on M6 and M7, and a net is always routed
# again whole, so the change reaches every signal layer.
set metal_bottom_layer M2
set metal_top_layer M7
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer -clock $clock_layers
global_route -start_incremental

set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# QUERIES
# Names are matched without the escapes that the netlist put before their brackets.
proc inst_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    lindex $found 0
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

# The net that a port drives into the core, behind its input buffer if it has one.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# The port that drives a net, through buffers, or nothing.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set from [driver $net]
        if {$from eq "NULL" || ![is_buffer [$from getInst]]} break
        set net [[[$from getInst] findITerm A] getNet]
    }
    return ""
}

# Leaf loads of a net through buffers and inverters, each with its polarity (1 where an odd number of
# inverters lies between).
proc leaf_loads {net {inverted 0}} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend leaves {*}[leaf_loads $next [expr {$inverted ^ [is_inverter $inst]}]]
            }
            continue
        }
        lappend leaves [list $iterm $inverted]
    }
    return $leaves
}

# Names of the registers within a few cells downstream of an instance.
proc downstream_registers {inst depth} {
    set found {}
    set front [list $inst]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {[string match SDF* [[$other getMaster] getName]]} {
                        lappend found [$other getName]
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    lsort -unique $found
}

# Cells within a few levels upstream of a pin.
proc upstream_cells {iterm depth} {
    set found {}
    set front [list $iterm]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach pin $front {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            set from [driver $net]
            if {$from eq "NULL"} continue
            set cell [$from getInst]
            if {[string match SDF* [[$cell getMaster] getName]]} continue
            lappend found $cell
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set front $next
    }
    lsort -unique $found
}

# The pin that an AND term of AO, AOI or AND2 pairs with a pin.
proc and_partner {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^AOI?[0-9]} $master] && [regexp {^([A-Z])[0-9]$} $pin -> letter]} {
        set partners [lmap other [$inst getITerms] {
            set name [[$other getMTerm] getName]
            if {$name eq $pin || ![regexp "^$letter\[0-9\]\$" $name]} continue
            set other
        }]
    } elseif {[regexp {^N?AND2} $master]} {
        set partners [lmap other [$inst getITerms] {
            if {$other eq $iterm || ![$other isInputSignal]} continue
            set other
        }]
    } else {
        set partners {}
    }
    if {[llength $partners] != 1} {
        error "[$inst getName] ($master): pin $pin has no single AND partner"
    }
    lindex $partners 0
}

# SPARES
# Each use takes the nearest free spare of a type to a point, so the islands' own placement decides.
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island cell] && ![string match tie* $cell]} {
        dict lappend spares $cell $inst
    }
}
set used {}
proc take_spare {cell x y islands} {
    global spares used
    set best ""
    foreach inst [dict get $spares $cell] {
        if {$inst in $used} continue
        set inside 0
        foreach island $islands {
            if {[string match spare_${island}_* [$inst getName]]} {
                set inside 1
            }
        }
        if {!$inside} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $cell in the islands $islands"
    }
    lappend used $best
    $best setDoNotTouch 0
    return $best
}

proc place_of {inst} {
    $inst getLocation
}

# Connections are changed through these two, so that every touched net is routed again.
# A dont_touch net is freed for the change and marked again afterwards.
set touched [dict create]
set kept_nets [dict create]
proc touch {net} {
    if {$net eq "NULL"} return
    dict set ::touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        dict set ::kept_nets [$net getName] $net
        $net setDoNotTouch 0
    }
}
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}
proc output {inst name} {
    set net [new_net $name]
    attach $inst [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}] $net
    return $net
}

# The CSR's logic takes spares from the control band.
set control_islands {csr_write csr_read stats}

# CSR REGISTERS
# Four cfg_clk spare flops hold PORT_DISABLE. Each stores its bit in QN's sense, with a hold mux for the
# write of CONTROL's byte 1 and a synchronous clear: D = ~rst & (write ? wdata : q).
set enable_flop [inst_named {u_csr.enable_q*}]
set reset_flop [inst_named {u_csr.rst$*}]
lassign [place_of $enable_flop] csr_x csr_y
set reset_n [[$reset_flop findITerm QN] getNet]
set not_enable [[$enable_flop findITerm QN] getNet]

# Control write of byte 0: the AND gate before ENABLE's D that takes axil_wstrb[0].
set control_write ""
foreach cell [upstream_cells [$enable_flop findITerm D] 3] {
    if {![regexp {^AND[0-9]} [[$cell getMaster] getName]]} continue
    foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [source_port [$input getNet]] eq "axil_wstrb\[0\]"} {
            set control_write $cell
            set strobe_pin $input
        }
    }
}
if {$control_write eq ""} {
    error "no AND gate before ENABLE takes axil_wstrb\[0\]"
}
set write_terms [lmap input [$control_write getITerms] {
    if {![$input isInputSignal] || $input eq $strobe_pin} continue
    $input getNet
}]
puts "eco: control write [$control_write getName] ([[$control_write getMaster] getName]), [llength $write_terms] terms besides the strobe"

# Byte 1 write: the same terms with axil_wstrb[1], as a chain of AND2 gates.
set term [port_net "axil_wstrb\[1\]"]
set index 0
foreach other $write_terms {
    set gate [take_spare and2x2 $csr_x $csr_y $control_islands]
    attach $gate A $term
    attach $gate B $other
    set term [output $gate "eco_disable_write_$index"]
    incr index
}
set disable_write $term
set gate [take_spare invx1 $csr_x $csr_y $control_islands]
attach $gate A $disable_write
set disable_write_n [output $gate eco_disable_write_n]
set gate [take_spare invx1 $csr_x $csr_y $control_islands]
attach $gate A $reset_n
set reset [output $gate eco_disable_reset]

set disable_flops {}
set port_enabled {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [take_spare sdfhx1 $csr_x $csr_y $control_islands]
    lappend disable_flops $flop
    set data_n [take_spare invx1 $csr_x $csr_y $control_islands]
    attach $data_n A [port_net "axil_wdata\[[expr {8 + $bit}]\]"]
    set mux [take_spare ao22x1 $csr_x $csr_y $control_islands]
    attach $mux A1 $disable_write
    attach $mux A2 [output $data_n eco_disable_data_n_$bit]
    attach $mux B1 $disable_write_n
    attach $mux B2 [[$flop findITerm QN] getNet]
    set clear [take_spare nor2x1 $csr_x $csr_y $control_islands]
    attach $clear A $reset
    attach $clear B [output $mux eco_disable_next_n_$bit]
    attach $flop D [output $clear eco_disable_next_$bit]
    lappend port_enabled [[$flop findITerm QN] getNet]
}

# READ-BACK
# CONTROL's bits 11:8 are ORed into the read data registers' D, qualified by the CONTROL decode, alignment
# and the reset: the decode is the term that ENABLE's read-back ANDs with ENABLE into axil_rdata[0].
set read_flop [inst_named {u_csr.axil_rdata\[0\]*}]
set read_cone [upstream_cells [$read_flop findITerm D] 3]
set decode ""
foreach leaf [leaf_loads $not_enable] {
    lassign $leaf iterm inverted
    if {$inverted && [$iterm getInst] in $read_cone} {
        set decode [[and_partner $iterm] getNet]
        puts "eco: CONTROL decode [$decode getName], beside ENABLE at [[$iterm getInst] getName]"
    }
}
if {$decode eq ""} {
    error "ENABLE reaches no AND term before axil_rdata\[0\]"
}
lassign [place_of $read_flop] read_x read_y
set aligned [take_spare nor2x1 $read_x $read_y $control_islands]
attach $aligned A [port_net "axil_araddr\[0\]"]
attach $aligned B [port_net "axil_araddr\[1\]"]
set live [take_spare and2x2 $read_x $read_y $control_islands]
attach $live A $reset_n
attach $live B [output $aligned eco_read_aligned]
set select_n [take_spare nand2x1 $read_x $read_y $control_islands]
attach $select_n A [output $live eco_read_live]
attach $select_n B $decode
set select_n [output $select_n eco_read_control_n]
for {set bit 0} {$bit < 4} {incr bit} {
    set data_flop [inst_named "u_csr.axil_rdata\\\[[expr {8 + $bit}]\\\]*"]
    lassign [place_of $data_flop] x y
    set value [take_spare nor2x1 $x $y $control_islands]
    attach $value A $select_n
    attach $value B [lindex $port_enabled $bit]
    set merge [take_spare or2x2 $x $y $control_islands]
    attach $merge A [[$data_flop findITerm D] getNet]
    attach $merge B [output $value eco_read_disable_$bit]
    attach $data_flop D [output $merge eco_read_data_[expr {8 + $bit}]]
}

# PORTS
# Each port's keep term ORs ~ENABLE with the reserved bits, which come from the request inputs and bind the
# port's timing. PORT_DISABLE[P] is therefore ORed into ~ENABLE ahead of the keep term. The disable nets run about 230 um to port 3, beyond what a spare flop drives within the slew
# limit, so each is buffered by BUFx4 at the CSR and at each port island that it passes.
set port_loads [dict create]
foreach leaf [leaf_loads $not_enable] {
    lassign $leaf iterm inverted
    if {$inverted} continue
    set registers [downstream_registers [$iterm getInst] 6]
    set ports [lsort -unique [lmap name $registers { if {[regexp {^u_port_([0-3])\.} $name -> port]} { set port } else continue }]]
    if {[llength $ports] == 0} continue
    if {[llength $ports] > 1} {
        error "[[$iterm getInst] getName] feeds ports $ports"
    }
    dict lappend port_loads [lindex $ports 0] $iterm
}
if {[lsort [dict keys $port_loads]] ne {0 1 2 3}} {
    error "~ENABLE reaches the keep terms of ports [dict keys $port_loads] only"
}

for {set port 0} {$port < 4} {incr port} {
    set net [lindex $port_enabled $port]
    set flop [lindex $disable_flops $port]
    lassign [place_of $flop] x y
    set buffer [take_spare bufx4 $x $y $control_islands]
    attach $buffer A $net
    set net [output $buffer eco_port_enabled_${port}_csr]
    for {set hop 0} {$hop < $port} {incr hop} {
        set buffer [take_spare bufx4 0 0 port_$hop]
        attach $buffer A $net
        set net [output $buffer eco_port_enabled_${port}_$hop]
    }
    set first [lindex [dict get $port_loads $port] 0]
    lassign [place_of [$first getInst]] x y
    set invert [take_spare invx1 $x $y port_$port]
    attach $invert A $net
    set disabled [output $invert eco_port_disabled_$port]
    set gated [dict create]
    foreach iterm [dict get $port_loads $port] {
        set inst [$iterm getInst]
        set source [$iterm getNet]
        if {![dict exists $gated [$source getName]]} {
            lassign [place_of $inst] x y
            set merge [take_spare or2x2 $x $y port_$port]
            attach $merge A $source
            attach $merge B $disabled
            dict set gated [$source getName] [output $merge "eco_port_not_enabled_${port}_[dict size $gated]"]
        }
        attach $inst [[$iterm getMTerm] getName] [dict get $gated [$source getName]]
        puts "eco: port $port keep term [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName]"
    }
}

# Used gates lose dont_touch, since they are now part of the function.
foreach net [dict values $kept_nets] {
    $net setDoNotTouch 1
}
puts "eco: [llength $used] spare cells used, [dict size $touched] nets to route"

# NOTHING MOVED
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        error "instance $name was added"
    }
    if {[dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "instance $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $places_before]} {
    error "instances were removed"
}

# TIMING BEFORE ROUTING
estimate_parasitics -placement
# Worst slack of each kind of new path, setup at SS and hold at both corners, then each kind's worst setup
# path at SS and worst hold path at FF.
proc report_new_paths {file label} {
    global disable_flops
    set kinds [dict create \
        "PORT_DISABLE to the ports" [list -through [get_nets {eco_port_not_enabled_*}]] \
        "writes into PORT_DISABLE" [list -to [get_pins [lmap flop $disable_flops { set flop "[$flop getName]/D" }]]] \
        "read-back into axil_rdata" [list -through [get_nets {eco_read_data_*}]]]
    set report [open $file w]
    puts $report "New paths of the per-port disables, $label"
    puts $report [format "%-28s %12s %12s %12s" paths "setup slow" "hold slow" "hold fast"]
    dict for {name selection} $kinds {
        set row [list $name]
        foreach {side corner} {max slow min slow min fast} {
            set path_end [find_timing_paths {*}$selection -path_delay $side -scenes $corner -sort_by_slack]
            lappend row [format %.1f [get_property [lindex $path_end 0] slack]]
        }
        puts $report [format "%-28s %12s %12s %12s" {*}$row]
    }
    close $report
    dict for {name selection} $kinds {
        foreach {side corner} {max slow min fast} {
            report_checks {*}$selection -path_delay $side -scenes $corner -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $file
        }
    }
}
report_new_paths $reports/metal_paths_placed.rpt "before routing, placement estimate"

# ROUTING
# Only the touched nets are routed, with double spacing. Every other wire is held as special wiring.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set others {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        lappend others $net
    }
}
set held [hold_wires $others]
puts "eco: [llength $others] nets held"
# Revision B's database already holds the rule, from its own route step.
if {[$block findNonDefaultRule eco_spacing] eq "NULL"} {
    create_ndr -name eco_spacing -spacing *2
}
foreach net [dict values $touched] {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
        assign_ndr -ndr eco_spacing -net [$net getName]
    }
}
detailed_route -bottom_routing_layer $metal_bottom_layer -top_routing_layer $metal_top_layer \
    -output_drc $reports/metal_route_drc.rpt -verbose 1
release_wires $held
set drc [open $reports/metal_route_drc.rpt]
puts "eco: [regexp -all -line {^violation type:} [read $drc]] router violations"
close $drc

# FINAL
write_db $metal/final/acn.odb
write_def $metal/final/acn.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $metal/final/acn.v
# The RTL register that each used spare flop stands for, for the equivalence proof.
set registers [open $metal/final/acn_registers.txt w]
foreach flop $disable_flops bit {0 1 2 3} {
    puts $registers "[$flop getName] u_csr.port_disable_q\[$bit\]"
}
close $registers
set used_list [open $reports/metal_spares_used.rpt w]
foreach inst $used {
    lassign [$inst getLocation] x y
    puts $used_list [format "%-40s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $used_list

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $metal/final/acn.spef
read_spef $metal/final/acn.spef
read_sdc $::env(FUNC_SDC)
report_new_paths $reports/metal_paths_routed.rpt "routed and extracted"
stage_report metal
