# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEFS) $::env(MACRO_LEF)]

# Flops go only to cells that have a scan twin, so that the scan swap finds one for each.
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set parameters {}
foreach pair $::env(RTL_PARAMETERS) {
    lappend parameters -parameter $pair
}
read_rtl -top $::env(TOP) {*}$parameters $::env(RTL_FILES)

# A trial build for unit counts keeps each module's name on its cells, with logic still optimised across.
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
    set_keep_hierarchy -all -across
}

# Registers keep their names and polarity for the equivalence check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# BUILD
set out $::env(SYNTH_DIR)
synthesize -stages $out/stages
if {$units} {
    write_netlist -flat -paths $out/acn.v
} else {
    write_netlist $out/acn.v
}

# REPORTS
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
