read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# The supply straps would hide the cells, so this session drops them before the picture is taken.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $::env(PICTURE)
