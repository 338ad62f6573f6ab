source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $::env(THREADS)

# DESIGN
source flow/corners.tcl
read_db $::env(STAGE_DIR)/4_dpl.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_arrival.tcl
source $::env(CLOCK_HOOK)

# The platform prices every clock wire at 51 ohm/um, while the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own and clock them far from the registers, so
# their clock pins leave the net until the register tree stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_insts $inst
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

# TREES
estimate_parasitics -placement
build_clock_trees $clock_max_skew
estimate_parasitics -placement
report_register_arrivals "clock tree"

# CFG_CLK BALANCE
# The cfg_clk tree is short. Buffers at its root bring its registers to the mean arrival of the core_clk
# registers that they exchange data with.
set core_pins [dict create]
foreach pin [register_clock_pins core_clk] {
    dict set core_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set cfg_registers [all_registers -clock cfg_clk]
set core_registers [all_registers -clock core_clk]
set crossing [dict create]
foreach path_end [concat \
        [find_timing_paths -from $cfg_registers -to $core_registers -group_path_count 5000 -endpoint_path_count 1] \
        [find_timing_paths -from $core_registers -to $cfg_registers -group_path_count 5000 -endpoint_path_count 1]] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $core_pins $name]} {
            dict set crossing $name [dict get $core_pins $name]
        }
    }
}
if {![dict size $crossing]} {
    error "no core_clk register exchanges data with cfg_clk"
}
set cfg_pins [register_clock_pins cfg_clk]
set core_mean [mean_arrival [dict values $crossing] slow]
set root [[$block findBTerm cfg_clk] getNet]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set delay_at [list [expr {double([$port_box xMin]) / $dbu}] 2.0]
set count 0
set step 0
while {[set cfg_mean [mean_arrival $cfg_pins slow]] < $core_mean - $step / 2} {
    insert_buffer -buffer_cell $delay_buffer -net [$root getName] -location $delay_at \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    estimate_parasitics -placement
    set step [expr {[mean_arrival $cfg_pins slow] - $cfg_mean}]
    incr count
    if {$count > 40} {
        error "cfg_clk still arrives [format %.1f $cfg_mean] ps, against $core_mean ps, after $count buffers"
    }
}
puts [format "cfg_clk balance: %d buffers, %d crossing core_clk registers at %.1f ps, cfg_clk registers at %.1f ps" \
    $count [dict size $crossing] $core_mean [mean_arrival $cfg_pins slow]]

# SCAN CHAINS
source flow/scan_reorder.tcl

# REPAIR
# Port budgets now count from the mean arrival of the tree, so the constraints are read again. Setup
# repair is kept off the tree (-skip_last_gasp), which it had skewed by 25 ps.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# PORT BUFFERS
# Every port that switches gets a buffer at its pin ahead of repair. buffer_ports leaves out scan_en
# because the constraints hold it at 0, so its buffer is put in by hand.
buffer_ports -inputs -outputs
set scan_enable_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set scan_enable_at [list \
    [expr {max([$scan_enable_box xMin], [$core_box xMin]) / double($dbu)}] \
    [expr {max([$scan_enable_box yMin], [$core_box yMin]) / double($dbu)}]]
insert_buffer -buffer_cell $scan_enable_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
    -location $scan_enable_at -buffer_name scan_en_port -net_name scan_en_port

# Setup repair put an inverter pair between scan_in[9] and its buffer, so the nets from the ports to their
# buffers are kept from every later repair.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk cfg_clk}} continue
    $net setDoNotTouch 1
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
report_register_arrivals "setup repair"

# MACRO CLOCKS
# The macros' buffers load their taps, which puts some registers late. The tree is evened out once more,
# and the buffers are sized again for the mean that results.
source flow/macro_clocks.tcl
even_clock_tree $clock_repair_skew
estimate_parasitics -placement
retune_macro_clocks
repair_timing -setup -skip_last_gasp
report_register_arrivals "macro clocks"
repair_timing -hold
report_register_arrivals "hold repair"
detailed_placement
global_connect

# CHECKS
check_placement -verbose
source flow/check_macros.tcl
source flow/check_supply.tcl

write_db $::env(STAGE_DIR)/5_cts.odb
write_def $::env(STAGE_DIR)/5_cts.def

# REPORTS
estimate_parasitics -placement
source flow/stage_report.tcl
stage_report cts
