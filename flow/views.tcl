source flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
# One corner a session, because a view written with several corners loaded takes the slow corner's delays.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_db $::env(STAGE_DIR)/final/acn.odb

# CONSTRAINTS
# The timing model would count the ports' driving cell into every arc, so the views are written from a copy
# of the constraints without it.
set views $::env(STAGE_DIR)/views
file mkdir $views
set source [open $::env(FUNC_SDC)]
set copy [open $views/acn_views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/acn_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/final/acn.spef

# VIEWS
set corner $::env(VIEW_CORNER)
write_timing_model -library_name acn_$corner $views/acn_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/acn.lef
    write_verilog $views/acn.v
    write_sdc $views/acn.sdc
}
