foreach file [list $::env(SNAPSHOT_DEF) $::env(SNAPSHOT_SPEF)] {
    if {![file readable $file]} {
        puts "FAIL  clock tree: $file is missing"
        exit 1
    }
}

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner fast $lib
}
read_def $::env(SNAPSHOT_DEF)

# The parasitics go in ahead of the constraints, whose port budgets time the whole design once already.
read_spef $::env(SNAPSHOT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set out [open $::env(SNAPSHOT_OUT).new w]
puts $out [list design $::env(SNAPSHOT_DEF) $::env(SNAPSHOT_SPEF)]

# CLOCK TREE
# Each clock is followed from its port through buffers, inverters and clock gates. Every other pin that a
# clock net reaches is a sink.
proc placement {cell} {
    set inst [sta::sta_to_db_inst $cell]
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set tree_cells {}
set sinks {}
set drivers {}
foreach clock {core_clk cfg_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    if {$port_net eq "NULL"} {
        puts "FAIL  clock tree: port $clock drives no net in $::env(SNAPSHOT_DEF)"
        exit 1
    }
    set nets [list [get_nets [$port_net getName]]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set pins {}
        foreach pin [get_pins -of_objects $net] {
            lappend pins [get_full_name $pin]
            if {[get_property $pin direction] ne "input"} {
                lappend drivers $clock [get_full_name $net] [get_full_name $pin]
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] \
                    && ![get_property $cell is_clock_gate]} {
                lappend sinks $clock $pin
                continue
            }
            if {[dict exists $tree_cells $name]} continue
            dict set tree_cells $name [list $clock {*}[placement $cell]]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} {
                    lappend nets [lindex $next 0]
                }
            }
        }
        puts $out [list net [get_full_name $net] $clock [lsort $pins]]
    }
}
dict for {name fields} $tree_cells {
    puts $out [list cell $name {*}$fields]
}

# PARASITICS
# A clock net without extracted wires would be timed as ideal, so every one must have been annotated.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set unannotated {}
foreach line [split $annotation \n] {
    dict set unannotated [string trim $line] 1
}
foreach {clock net driver} $drivers {
    if {[dict exists $unannotated $driver]} {
        puts "FAIL  clock tree: clock net $net has no parasitics in $::env(SNAPSHOT_SPEF)"
        exit 1
    }
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count
puts $out [list unannotated $unannotated_count]

# INSERTION DELAY
# Midway between early and late arrival, as the derates are symmetric.
proc insertion {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\(\S+ [\^v]\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [format %.3f [expr {($early + $late) / 2}]]
        }
    }
    return -
}

foreach {clock pin} $sinks {
    puts $out [list sink [get_full_name $pin] $clock [insertion $pin slow] [insertion $pin fast]]
}

# PLACEMENT
# Fill and decap cells are counted only.
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    puts $out [list inst [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst isPlaced]]
}
puts $out [list fill $fill]
close $out
file rename -force $::env(SNAPSHOT_OUT).new $::env(SNAPSHOT_OUT)
puts [format "snapshot: %d clock tree cells, %d sinks, %d fill and decap cells, %s" [dict size $tree_cells] \
    [expr {[llength $sinks] / 2}] $fill $::env(SNAPSHOT_OUT)]
