source flow/settings.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_revision B
source flow/pins.tcl
