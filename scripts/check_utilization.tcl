source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fill and decap cells do not count, as sign-off counts cells, taps and macros.
# Spare cells count in the utilization, and apart from the function's cells in the figures.
set areas [dict create cells 0.0 spares 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match spare_* [$inst getName]]} {
        dict set areas spares [expr {[dict get $areas spares] + $size}]
    } elseif {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict set areas taps [expr {[dict get $areas taps] + $size}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict set areas fill [expr {[dict get $areas fill] + $size}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $size}]
    }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width * $core_height <= 0} {
    puts "FAIL  utilization: $::env(CHECK_DEF) has no core area"
    exit 1
}

# VERDICT
dict with areas {}
set utilization [expr {($cells + $spares + $taps + $macros) / ($core_width * $core_height)}]
set detail [format "%.1f%% (target %.0f%%, at least %.1f%%, at most %.0f%%), cells %.1f um2, spares %.1f um2, taps %.1f um2, macros %.1f um2" \
    [expr {100 * $utilization}] [expr {100 * $layout_utilization}] [expr {100 * $utilization_floor}] \
    [expr {100 * $utilization_ceiling}] $cells $spares $taps $macros]
append detail [format " over a core of %.1f x %.1f um, fill %.1f um2 left out" $core_width $core_height $fill]
if {$utilization < $utilization_floor || $utilization > $utilization_ceiling} {
    puts "FAIL  utilization: $detail"
    exit 1
}
puts "pass  utilization: $detail"
