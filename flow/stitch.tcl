source flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/libraries.tcl
read_db $::env(STAGE_DIR)/2_place.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

# CHECKS
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![check_setup -verbose]} {
    error "the constraints leave gaps, see check_setup above"
}
source flow/check_supply.tcl

write_db $::env(STAGE_DIR)/3_stitch.odb
write_def $::env(STAGE_DIR)/3_stitch.def
write_verilog -remove_cells [list $tap_master] $::env(STAGE_DIR)/3_stitch.v
