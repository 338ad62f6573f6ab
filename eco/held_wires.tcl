# HELD WIRES
# The router rips up and moves wires beside its new routes, and neither fixed wires nor dont_touch keep it
# from that. A held net's wire is detached and its shapes stand as special wires while the router runs.
proc hold_wires {nets} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

proc release_wires {held} {
    foreach {net wire} $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
}
