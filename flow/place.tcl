source flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/1_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
source flow/spares.tcl
write_spares $::env(STAGE_DIR)/spares.txt
global_connect

# CHECKS
source flow/check_macros.tcl
source flow/check_supply.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/2_place.odb
write_def $::env(STAGE_DIR)/2_place.def
