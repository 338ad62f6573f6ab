source flow/libraries.tcl
read_db $::env(STAGE_DIR)/4_dpl.odb

# PINS
source flow/pins_revb.tcl

write_db $::env(STAGE_DIR)/revb/4_dpl_revb.odb
write_def $::env(STAGE_DIR)/revb/4_dpl_revb.def
