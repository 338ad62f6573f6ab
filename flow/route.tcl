source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/corners.tcl
read_db $::env(STAGE_DIR)/6_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# DETAILED ROUTE
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
source flow/check_supply.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/7_route.odb
write_def $::env(STAGE_DIR)/7_route.def

# REPORTS
# The timer sees extracted wires only once they come back through SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $::env(STAGE_DIR)/7_route.spef
read_spef $::env(STAGE_DIR)/7_route.spef
source flow/clock_arrival.tcl
source flow/stage_report.tcl
stage_report route
