read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
set corner $::env(SKEW_CORNER)
set libraries [expr {$corner eq "fast" ? $::env(FF_LIBS) : $::env(SS_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(SKEW_DEF)]_skew_$corner.spef
write_spef $spef
read_spef $spef
set target $::env(SKEW_TARGET)

# SINKS
# Every register and macro clock pin of core_clk counts, clock gates aside. A pin's arrival is taken
# midway between its early and late arrival, so that the derates do not count as skew.
set block [ord::get_db_block]
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [[$inst getMaster] getName] 1
    }
}
set registers {}
set macros {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set time [arrival $pin]
    if {[dict exists $blocks $master]} {
        dict lappend macros $name $time
    } else {
        lappend registers $time
    }
}
if {[llength $registers] == 0 || [dict size $macros] == 0} {
    puts "FAIL  skew $corner: found [llength $registers] register and [dict size $macros] macro clock pins"
    exit 1
}

# FIGURES
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set register_mean [mean $registers]
set macro_times [concat {*}[dict values $macros]]
set all [concat $registers $macro_times]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "%s: %d register clock pins from %.1f to %.1f ps, mean %.1f ps" $corner [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean]
puts [format "%s: cfg_clk registers mean %.1f ps" $corner \
    [mean [lmap pin [all_registers -clock cfg_clk -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        arrival $pin
    }]]]
puts [format "%-36s %10s %10s" macro "at (ps)" "lead (ps)"]
dict for {name times} $macros {
    puts [format "%-36s %10.1f %10.1f" $name [mean $times] [expr {$register_mean - [mean $times]}]]
}
puts [format "%s: insertion %.1f ps, macros lead the register mean by %.1f to %.1f ps" $corner $register_mean \
    [expr {$register_mean - [tcl::mathfunc::max {*}$macro_times]}] \
    [expr {$register_mean - [tcl::mathfunc::min {*}$macro_times]}]]

if {$skew <= $target} {
    puts [format "pass  skew %s: %.1f ps over all sinks, target %s ps" $corner $skew $target]
} else {
    puts [format "FAIL  skew %s: %.1f ps over all sinks, target %s ps" $corner $skew $target]
    exit 1
}
