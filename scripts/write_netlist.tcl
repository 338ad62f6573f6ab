read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
