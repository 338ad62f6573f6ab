set_thread_count $::env(THREADS)
set corner $::env(PORT_CORNER)
set figures $::env(PORT_FIGURES)

# DESIGN
if {[info exists ::env(PORT_LIBERTY)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(PORT_LEF)
    read_liberty $::env(PORT_LIBERTY)
    read_liberty $::env(MACRO_LIB)
    set cell [get_lib_cells */acn]
    if {[llength $cell] != 1} {
        puts "FAIL  port timing $corner: no single cell acn in $::env(PORT_LIBERTY)"
        exit 1
    }

    # A top with one instance of the view and every port straight through.
    set top $::env(PORT_OUT)_top.v
    set out [open $top w]
    set names {}
    set lines {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus_bit]} continue
        set name [get_name $port]
        set width ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
                lappend bits $bit
            }
            $members finish
            set width "\[[lindex $bits 0]:[lindex $bits end]\] "
        }
        lappend names $name
        lappend lines "    [get_property $port direction] $width$name;"
    }
    puts $out "module acn_top ([join $names {, }]);"
    puts $out [join $lines "\n"]
    puts $out "    acn block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $top
    link_design acn_top
} else {
    foreach lib [concat $::env(PORT_LIBS) $::env(MACRO_LIB)] {
        read_liberty $lib
    }
    read_db $::env(PORT_DB)
    read_spef $::env(PORT_SPEF)
    source $::env(VIEW_HOOK)
    time_inputs_apart
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# FIGURES
# Each port's worst setup and hold at the clock pin, and its longest and shortest clock-to-output, in ps.
# Budgets, uncertainty and the budgets' reference register drop out of every figure. Both clocks rise at
# time 0, so an output's arrival is its clock-to-output.
proc worst {kind args} {
    set worst ""
    foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set path [$end path]
        set start [$path start_path]
        set through [expr {[$path arrival] - [$start arrival]}]
        switch $kind {
            setup   { set value [expr {$through + [$end margin] - [$end target_clk_delay]}] }
            hold    { set value [expr {[$end target_clk_delay] + [$end margin] - $through}] }
            default { set value [$path arrival] }
        }
        set value [sta::time_sta_ui $value]
        if {$worst eq "" || ($kind eq "output_min" ? $value < $worst : $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

set found {}
foreach port [lsort [lmap port [all_inputs -no_clocks] { get_name $port }]] {
    dict set found $port setup [worst setup -from [get_ports $port] -path_delay max]
    dict set found $port hold [worst hold -from [get_ports $port] -path_delay min]
}
foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    dict set found $port output_max [worst output_max -to [get_ports $port] -path_delay max]
    dict set found $port output_min [worst output_min -to [get_ports $port] -path_delay min]
}

proc write_figures {found path} {
    set out [open $path w]
    dict for {port kinds} $found {
        dict for {kind value} $kinds {
            puts $out "$port $kind $value"
        }
    }
    close $out
}

if {![info exists ::env(PORT_LIBERTY)]} {
    write_figures $found $figures
    puts "port timing $corner: [dict size $found] ports of the layout in $figures"
    exit 0
}
write_figures $found $::env(PORT_OUT).txt

# COMPARISON
set tolerance $::env(PORT_TOLERANCE)
set reference {}
set in [open $figures]
foreach line [split [string trim [read $in]] "\n"] {
    if {[llength $line] ni {2 3}} {
        puts "FAIL  port timing $corner: cannot read '$line' in $figures"
        exit 1
    }
    lassign $line port kind value
    dict set reference $port $kind $value
}
close $in

set compared 0
set failed 0
set largest 0
foreach port [lsort -unique [concat [dict keys $reference] [dict keys $found]]] {
    foreach kind {setup hold output_max output_min} {
        set layout [expr {[dict exists $reference $port $kind] ? [dict get $reference $port $kind] : "missing"}]
        set view [expr {[dict exists $found $port $kind] ? [dict get $found $port $kind] : "missing"}]
        if {$layout eq "missing" && $view eq "missing"} continue
        if {$layout eq "" && $view eq ""} continue
        if {![string is double -strict $layout] || ![string is double -strict $view]} {
            puts "FAIL  port timing $corner: $port $kind is '$layout' in the layout and '$view' in the view"
            incr failed
            continue
        }
        incr compared
        set gap [expr {abs($view - $layout)}]
        set largest [expr {max($largest, $gap)}]
        if {$gap > $tolerance} {
            puts [format "FAIL  port timing %s: %s %s %.1f ps in the layout, %.1f ps in the view" \
                $corner $port $kind $layout $view]
            incr failed
        }
    }
}
if {$compared == 0} {
    puts "FAIL  port timing $corner: no figure compared"
    exit 1
}
set summary [format "%d figures, largest gap %.1f ps, tolerance %s ps" $compared $largest $tolerance]
if {$failed} {
    puts "FAIL  port timing $corner: $failed of $summary"
    exit 1
}
puts "pass  port timing $corner: $summary"
