source flow/pin_table.tcl

# PLACEMENT
proc place_row {edge start end ports} {
    global die_width die_height horizontal_pin_layer vertical_pin_layer
    set count [llength $ports]
    set step [expr {$count > 1 ? ($end - $start) / $count : 0}]
    set at [expr {$start + $step / 2}]
    foreach port $ports {
        if {[get_ports -quiet $port] eq ""} {
            error "port $port of the $edge edge is not in the design"
        }
        switch $edge {
            west  { set layer $horizontal_pin_layer; set xy [list 0 $at] }
            east  { set layer $horizontal_pin_layer; set xy [list $die_width $at] }
            south { set layer $vertical_pin_layer; set xy [list $at 0] }
            north { set layer $vertical_pin_layer; set xy [list $at $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $xy -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

set placed 0
foreach row $pin_rows {
    place_row {*}$row
    incr placed [llength [lindex $row 3]]
}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "the port tables place $placed pins, the design has $ports ports"
}
