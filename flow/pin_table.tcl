# PORT TABLES
# Each edge lists its ports in order, south to north or west to east, with the span that they share.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc request_port {p} {
    concat req${p}_valid req${p}_ready [bus req${p}_data 64]
}

set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $dbu}]
set die_height [expr {double([[[ord::get_db_block] getDieArea] dy]) / $dbu}]
set stripe_height [expr {($die_height - $control_band) / $bank_count}]
set pin_rows {}
for {set p 0} {$p < $bank_count} {incr p} {
    set y0 [expr {$control_band + $p * $stripe_height}]
    lappend pin_rows [list west $y0 [expr {$y0 + $stripe_height}] [request_port $p]]
}

# The notification stream leaves the east edge south of the queue macros, beside its output stage.
set queue_height [expr {double([[[ord::get_db] findMaster $macro_master] getHeight]) / $dbu}]
set queue_south [expr {$die_height / 2 - $queue_height}]
lappend pin_rows [list east $control_band [expr {$queue_south - 2}] \
    [concat ntf_valid ntf_ready [bus ntf_data 64]]]

# core_clk enters at the south centre, between the write and read halves of the AXI4-Lite port.
set south_west [concat scan_en [bus scan_in 16] core_rst_n \
    axil_awvalid [bus axil_awaddr 12] axil_wvalid [bus axil_wdata 32] [bus axil_wstrb 4] axil_bready \
    axil_awready axil_wready axil_bvalid [bus axil_bresp 2]]
set south_east [concat cfg_clk cfg_rst_n \
    axil_arvalid [bus axil_araddr 12] axil_rready axil_arready axil_rvalid [bus axil_rdata 32] [bus axil_rresp 2] \
    [bus scan_out 16]]
set centre [expr {$die_width / 2}]
lappend pin_rows [list south 2 [expr {$centre - 1}] $south_west]
lappend pin_rows [list south $centre $centre core_clk]
lappend pin_rows [list south [expr {$centre + 1}] [expr {$die_width - 2}] $south_east]

# Revision B moves ports 2 and 3 to the west half of the north edge, in the neighbour's order.
if {[info exists pin_revision] && $pin_revision eq "B"} {
    set pin_rows [lreplace $pin_rows 2 3]
    lappend pin_rows [list north 2 [expr {$die_width / 2}] [concat [request_port 2] [request_port 3]]]
}
