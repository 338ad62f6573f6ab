source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/corners.tcl
read_db $::env(STAGE_DIR)/5_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source flow/clock_arrival.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# MACRO PIN ACCESS
# A macro whose pin edge lies on an M5 track had its pins reached by vias stacked in one column, which the
# router could not space. An M5 obstruction over each pin column leaves them to M4 along their rows, as on
# the mirrored macros, whose pins fall between the M5 tracks.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round($pin_column_margin * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbObstruction_create $block $m5 \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $reach}] \
        [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $reach}] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

# GLOBAL ROUTE
# Nothing may run above M7, which the top level keeps for its supply straps.
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The platform's technology LEF may carry no antenna rules, in which case the check finds nothing to repair.
if {[check_antennas -report_file $reports/grt_antennas.rpt]} {
    repair_antennas
    check_antennas
}

# CHECKS
global_connect
check_placement -verbose
source flow/check_macros.tcl
source flow/check_supply.tcl

write_db $::env(STAGE_DIR)/6_grt.odb
write_def $::env(STAGE_DIR)/6_grt.def

# REPORTS
source flow/stage_report.tcl
stage_report grt
