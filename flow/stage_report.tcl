# STAGE REPORT
# Setup at the slow corner, hold at both, area, threshold mix and the clock arrivals of the registers and
# macros.
proc worst_slack {side corner} {
    set path_ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap path_end $path_ends {get_property $path_end slack}]
}

proc stage_report {stage} {
    set reports $::env(STAGE_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
    }

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary [format "setup wns slow     %8.1f ps" [worst_slack max slow]]
    with_output_to_variable tns {report_tns -max -digits 1}
    puts $summary "setup [string trim $tns]"
    foreach corner {slow fast} {
        puts $summary [format "hold wns %-9s %8.1f ps" $corner [worst_slack min $corner]]
    }
    with_output_to_variable tns {report_tns -min -digits 1}
    puts $summary "hold [string trim $tns]"
    with_output_to_variable area {report_design_area}
    puts $summary [string trim $area]
    puts $summary [format "logic cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set core [register_clock_pins core_clk]
        set cfg [register_clock_pins cfg_clk]
        set macro_pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach name $::macro_clock_pins {
                    lappend macro_pins [get_pins [$inst getName]/$name]
                }
            }
        }
        foreach corner {slow fast} {
            set times [lmap pin $core {clock_arrival $pin $corner}]
            set macro_times [lmap pin $macro_pins {clock_arrival $pin $corner}]
            set all [concat $times $macro_times]
            puts $summary [format "%s core_clk registers %.1f to %.1f ps, mean %.1f, macros %.1f to %.1f, all sinks %.1f ps apart" \
                $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
            puts $summary [format "%s cfg_clk registers mean %.1f ps" $corner [mean_arrival $cfg $corner]]
        }
    }
    close $summary
}
