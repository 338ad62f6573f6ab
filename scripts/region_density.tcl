# Cell area over free area in each region of the floorplan, from a placed DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set stripe [expr {($height - $control_band) / $bank_count}]

# REGIONS
set regions [list control 0 0 $width $control_band \
    ports 0 $control_band $port_column $height \
    notification [expr {$width - $notification_column}] $control_band $width $height]
# Each stripe splits at the west edge of its first macro into the coalescing area and the macro span, which
# holds the loop channels.
source flow/macro_roles.tcl
lassign [macro_roles] banks queue
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set y0 [expr {$control_band + $bank * $stripe}]
    set split [expr {double([[[dict get $banks $bank T0] getBBox] xMin]) / $dbu}]
    lappend regions coalesce_$bank $port_column $y0 $split [expr {$y0 + $stripe}]
    lappend regions macros_$bank $split $y0 [expr {$width - $notification_column}] [expr {$y0 + $stripe}]
}

proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

foreach {name x0 y0 x1 y1} $regions {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set bx0 [expr {double([$box xMin]) / $dbu}]
        set bx1 [expr {double([$box xMax]) / $dbu}]
        set by0 [expr {double([$box yMin]) / $dbu}]
        set by1 [expr {double([$box yMax]) / $dbu}]
        set area [expr {[overlap $x0 $x1 $bx0 $bx1] * [overlap $y0 $y1 $by0 $by1]}]
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $macros}]
    puts [format "%-13s %6.1f x %5.1f um  cells %7.0f um2  free %7.0f um2  fill %5.1f%%" \
        $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cells $free [expr {100.0 * $cells / $free}]]
}
