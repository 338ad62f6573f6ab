set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(SPEF_DEF)

# The platform's RC settings are in the units of its Liberty.
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}

# EXTRACTION
# One SPEF serves every corner only while the rules hold a single model.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set models [regexp -all -line {^DensityModel \d+} [read [open $rules]]]
if {$models != 1} {
    puts "Error: $rules holds $models models, the views write one SPEF"
    exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_OUT)
