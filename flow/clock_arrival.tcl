# CLOCK ARRIVALS
# A pin's arrival at one corner is taken midway between its early and late arrival, so that the derates do
# not count as skew.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of a clock, without clock gates and macros.
proc register_clock_pins {clock} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [$inst getName] 1
        }
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[dict exists $blocks [get_full_name $inst]]} continue
        if {[string match ICG* [get_property $inst ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    mean $times
}

proc report_register_arrivals {label} {
    foreach corner {slow fast} {
        set times {}
        foreach pin [register_clock_pins core_clk] {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        puts [format "%s: core_clk registers at %s from %.1f to %.1f ps, mean %.1f ps" $label $corner \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
}
