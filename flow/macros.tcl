source flow/macro_roles.tcl

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc place_macro_at {inst x y orient} {
    global x_grid y_grid
    place_macro -macro_name [$inst getName] -location [list [snap $x $x_grid] [snap $y $y_grid]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# FIND MACROS
lassign [macro_roles] banks queue

# BANK STRIPES
set macro_width [expr {double([[[lindex $queue 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $queue 0] getMaster] getHeight]) / $dbu}]
set stripe_west $port_column
set stripe_east [expr {$die_width - $notification_column}]
set stripe_height [expr {($die_height - $control_band) / $bank_count}]

# Two logic channels of equal width lie between T0 and C0 and between T1 and C1. C0 and T1 stand back to
# back, one grid step apart at most.
if {[info exists loop_channel]} {
    set coalesce_width [expr {$stripe_east - $stripe_west - 4 * $macro_width - 2 * $loop_channel}]
}
set channel [expr {($stripe_east - $stripe_west - $coalesce_width - 4 * $macro_width) / 2}]
puts [format "stripes: coalescing area %.2f um, loop channels %.2f um" $coalesce_width $channel]
set macro_step [expr {ceil($macro_width / $x_grid) * $x_grid}]
set c0_x [snap [expr {$stripe_west + $coalesce_width + $macro_width + $channel}] $x_grid]
set role_x [dict create \
    T0 [snap [expr {$stripe_west + $coalesce_width}] $x_grid] \
    C0 $c0_x \
    T1 [expr {$c0_x + $macro_step}] \
    C1 [expr {floor(($stripe_east - $macro_width) / $x_grid) * $x_grid}]]

for {set bank 0} {$bank < $bank_count} {incr bank} {
    set y [expr {$control_band + $bank * $stripe_height + ($stripe_height - $macro_height) / 2}]
    foreach role $bank_roles {
        place_macro_at [dict get $banks $bank $role] [dict get $role_x $role] $y [dict get $role_orient $role]
    }
}

# QUEUE
# The two queue macros stand one above the other at mid-height, pins west towards the column's logic.
set queue_x [expr {$die_width - $core_margin - $queue_edge_gap - $macro_width}]
set queue_y [snap [expr {$die_height / 2 - $macro_height}] $y_grid]
foreach inst $queue {
    place_macro_at $inst $queue_x $queue_y R0
    set queue_y [expr {$queue_y + ceil($macro_height / $y_grid) * $y_grid}]
}

# KEEP-OUTS
# Rows stop a halo short of every macro. Beyond the halo, a partial blockage along each pin edge keeps
# room for the read registers and later hold buffers.
foreach inst [concat {*}[dict values [dict map {bank roles} $banks {dict values $roles}]] $queue] {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set east [expr {$x1 + $macro_halo}]
        set region [list $east $y0 [expr {$east + $pin_keepout_width}] $y1]
    } else {
        set west [expr {$x0 - $macro_halo}]
        set region [list [expr {$west - $pin_keepout_width}] $y0 $west $y1]
    }
    create_blockage -region $region -max_density $pin_keepout_density
}

# Revision B brings ports 2 and 3 in along the west half of the north edge. A thinly filled strip there
# leaves rows for the input buffers that its ECO will add.
if {$eco_strip_height > 0} {
    create_blockage -region [list $core_margin [expr {$die_height - $core_margin - $eco_strip_height}] \
        [expr {$die_width / 2}] [expr {$die_height - $core_margin}]] -max_density $eco_strip_density
}
