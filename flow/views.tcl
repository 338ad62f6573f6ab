set_thread_count $::env(THREADS)

# DESIGN
# One corner a session, because a view written with several corners loaded takes the slow corner's delays.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Gates are timed input by input, as at sign-off. With inputs that carry one signal timed as switching
# together, the models were up to 14 ps pessimistic at SS on some AXI4-Lite inputs and ntf_ready.
source $::env(VIEW_HOOK)
time_inputs_apart

# CONSTRAINTS
# The parasitics come first, as at sign-off, so that the budgets' reference registers are chosen on the
# extracted clock tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEWS
set views $::env(VIEW_DIR)
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    write_timing_model -library_name acn_$corner $views/acn_$corner.lib
} else {
    set mode $::env(VIEW_MODE)
    write_sdc $views/acn_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef $views/acn.lef
        write_verilog $views/acn.v
    }
}
