source flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/3_stitch.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# REPAIR AND LEGALIZE
# The partial keep-outs at the macro pins served global placement. Taps and endcaps stand inside them,
# which the legalizer refuses, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
detailed_placement
global_connect

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
source flow/check_supply.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(STAGE_DIR)/4_dpl.odb
write_def $::env(STAGE_DIR)/4_dpl.def

# TIMING
# Setup at the slow corner, with ideal clocks, derates and uncertainty from the constraints.
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/dpl_setup.rpt
report_worst_slack -max -digits 1 > $reports/dpl_summary.rpt
report_tns -digits 1 >> $reports/dpl_summary.rpt
report_design_area >> $reports/dpl_summary.rpt

# Start, end, slack and logic depth of the ten worst paths over all clocks.
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    lappend worst [list [get_property $path_end slack] [expr {[llength [lsort -unique $cells]] - 2}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set summary [open $reports/dpl_worst_paths.txt w]
puts $summary [format "%-8s %-6s %-60s %s" slack levels start end]
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $summary [format "%-8.1f %-6d %-60s %s" {*}$path]
}
close $summary
