source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/corners.tcl
read_db $::env(STAGE_DIR)/7_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/clock_arrival.tcl
source flow/stage_report.tcl
# The timer sees extracted wires only once they come back through SPEF.
proc extract {name} {
    global extraction_rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
    write_spef $::env(STAGE_DIR)/$name.spef
    read_spef $::env(STAGE_DIR)/$name.spef
}
extract 7_route

# REPAIR
# Only where the extracted routes miss setup, or keep less hold than the routed margin: the fillers make way,
# the changed nets are routed again, and the rows are filled once more.
set setup [worst_slack max slow]
set hold [tcl::mathfunc::min [worst_slack min slow] [worst_slack min fast]]
puts [format "eco: setup %.1f ps, hold %.1f ps on the extracted routes" $setup $hold]
if {$setup < 0 || $hold < $routed_hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
}

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
source flow/check_supply.tcl

# The final database and DEF are written before extraction, which drops the router's patches.
file mkdir $::env(STAGE_DIR)/final
write_db $::env(STAGE_DIR)/final/acn.odb
write_def $::env(STAGE_DIR)/final/acn.def

# REPORTS
extract final/acn
stage_report eco
