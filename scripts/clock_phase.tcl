read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
set corner $::env(PHASE_CORNER)
set libraries [expr {$corner eq "fast" ? $::env(FF_LIBS) : $::env(SS_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_def $::env(PHASE_DEF)
read_spef $::env(PHASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# CROSSINGS
# Worst slack of the paths between the two clocks, each way, in ps.
proc worst {side from to} {
    set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no $side path from $from to $to"
    }
    set end [lindex $ends 0]
    puts [format "%s %s %s to %s: %+.1f ps, %s to %s" $::corner $side $from $to [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    return [get_property $end slack]
}
set setup_in [worst max cfg_clk core_clk]
set hold_in [worst min cfg_clk core_clk]
set setup_out [worst max core_clk cfg_clk]
set hold_out [worst min core_clk cfg_clk]
puts [format "%s cfg_clk to core_clk: setup %+.1f ps, hold %+.1f ps" $corner $setup_in $hold_in]
puts [format "%s core_clk to cfg_clk: setup %+.1f ps, hold %+.1f ps" $corner $setup_out $hold_out]

# PHASE ERROR
# cfg_clk late at its pin delays the paths it launches and the edges it captures by the same amount, so the
# paths into core_clk lose setup and the paths out of it lose hold. Early is the mirror.
set late [tcl::mathfunc::min $setup_in $hold_out]
set early [tcl::mathfunc::min $hold_in $setup_out]
puts [format "%s: cfg_clk may arrive up to %.1f ps late or %.1f ps early against core_clk" $corner $late $early]
