source flow/settings.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINT CHECK
if {![check_setup -verbose]} {
    error "the constraints leave gaps, see check_setup above"
}

# OUTLINE
# The core is sized for the scan netlist after layout growth, with every flop counted at its scan twin's area.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge size suffix]} {
        set twin [$db findMaster SDF${edge}x${size}_$suffix]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area * $layout_growth + $tap_area_estimate + $macro_area) / $layout_utilization}]
# Rounding both sides up cost half a point of utilization. The height is rounded up to the row grid and the
# width down to the site grid, so the routed design lands at the target or just above it.
set core_height [expr {ceil(sqrt($core_area * $outline_aspect) / $y_grid) * $y_grid}]
set core_width [expr {floor($core_area / $core_height / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: scan cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
source flow/macros.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# POWER GRID
source flow/pdn.tcl

# CHECKS
source flow/check_macros.tcl
source flow/check_supply.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/1_floorplan.odb
write_def $::env(STAGE_DIR)/1_floorplan.def
