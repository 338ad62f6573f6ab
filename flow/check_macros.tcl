# MACRO LEGALITY
# Every macro stands upright inside the core, on the manufacturing grid, and overlaps no other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
}
