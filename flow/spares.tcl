# SPARE CELL ISLANDS
# Each island stands beside the registers of one unit, found by name once global placement has put them.
# A late change can then be made in metal alone from cells that are already in the base layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# name, register patterns, clock port
set spare_islands {
    port_0          {u_port_0.*}                                        core_clk
    port_1          {u_port_1.*}                                        core_clk
    port_2          {u_port_2.*}                                        core_clk
    port_3          {u_port_3.*}                                        core_clk
    bank_0_coalesce {u_bank_0.u_coalesce.*}                             core_clk
    bank_0_update   {u_bank_0.u_update.*}                               core_clk
    bank_1_coalesce {u_bank_1.u_coalesce.*}                             core_clk
    bank_1_update   {u_bank_1.u_update.*}                               core_clk
    bank_2_coalesce {u_bank_2.u_coalesce.*}                             core_clk
    bank_2_update   {u_bank_2.u_update.*}                               core_clk
    bank_3_coalesce {u_bank_3.u_coalesce.*}                             core_clk
    bank_3_update   {u_bank_3.u_update.*}                               core_clk
    ntf_queue       {u_ntf_queue.queue_count_q* u_ntf_queue.*_ptr_q*}   core_clk
    ntf_output      {u_ntf_queue.out_*}                                 core_clk
    csr_write       {u_csr.enable_q* u_csr.threshold_q* u_csr.flush_req_q* u_csr.write_ready_q* u_csr.bresp_q*} cfg_clk
    csr_read        {u_csr.axil_rdata* u_csr.axil_rresp* u_csr.read_ready_q* u_csr.rvalid_q*} cfg_clk
    ctrl            {u_ctrl.*}                                          core_clk
    stats           {u_stats.*}                                         core_clk
}

# Every island holds enough for a 4-bit control field (flops, hold muxes, inverters and clears), an enable,
# a small compare and a counter event. The CSR and port islands add the drivers for nets that cross the
# port column, which no small spare drives within the slew limit.
set spare_mix {SDFHx1 6 AO22x1 4 INVx1 4 NAND2x1 4 NOR2x1 4 AND2x2 4 OR2x2 4 XOR2x2 2 BUFx2 2}
set spare_long_drivers {csr_write 4 csr_read 4 port_0 3 port_1 3 port_2 3 port_3 3}
set spare_flavor _ASAP7_75t_R
set spare_ties {TIELOx1 2 TIEHIx1 1}
set spare_island_rows 5
set spare_search_rows 60                 ;# rows either side of the unit's median
set spare_search_width 30.0              ;# um either side

# ROWS AND FIXED OBJECTS
# A row's free spans exclude taps, macros, fixed cells and the partial keep-outs at the macro pins.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken {}
proc take {x0 y0 x1 y1} {
    global taken row_ys
    foreach y $row_ys {
        if {$y >= $y1 || $y + $::row_height <= $y0} continue
        dict lappend taken $y [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The first site at or after x in a row of height y where a cell of width w fits, or -1.
proc fit {y x w limit} {
    global rows taken site_width
    if {![dict exists $rows $y]} { return -1 }
    set spans [dict get $rows $y]
    set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    while {$x + $w <= $limit} {
        set inside 0
        foreach span $spans {
            lassign $span x0 x1
            if {$x >= $x0 && $x + $w <= $x1} { set inside 1 }
        }
        if {!$inside} {
            incr x $site_width
            continue
        }
        set clash ""
        foreach interval $busy {
            lassign $interval b0 b1
            if {$x < $b1 && $x + $w > $b0} { set clash $b1 }
        }
        if {$clash eq ""} { return $x }
        set x [expr {$clash + (($site_width - ($clash % $site_width)) % $site_width)}]
    }
    return -1
}

proc row_orient {y x} {
    foreach span [dict get $::rows $y] {
        lassign $span x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $orient }
    }
    error "no row at $x $y"
}

# Cells of one island, row by row, with the rows' widths balanced. Returns {master x y} or nothing.
proc pack {masters x y width} {
    global row_ys spare_island_rows row_height
    set index [lsearch -exact $row_ys $y]
    set places {}
    set row 0
    set cursor $x
    foreach master $masters {
        set w [$master getWidth]
        while 1 {
            if {$row >= $spare_island_rows} { return {} }
            set here [lindex $row_ys [expr {$index + $row}]]
            if {$here eq "" || $here != $y + $row * $row_height} { return {} }
            set at [fit $here $cursor $w [expr {$x + $width}]]
            if {$at >= 0} break
            incr row
            set cursor $x
        }
        lappend places [list $master $at $here]
        set cursor [expr {$at + $w}]
    }
    return $places
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# ISLANDS
set tech_db [ord::get_db]
set placed_count 0
foreach {island patterns clock} $spare_islands {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [string match SDF* [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spare island $island: no register matches $patterns"
    }
    set target_x [median $xs]
    set target_y [median $ys]

    # Cell list, widest first, so that the flops start each row.
    set masters {}
    set counts $spare_mix
    if {[dict exists $spare_long_drivers $island]} {
        lappend counts BUFx4 [dict get $spare_long_drivers $island]
    }
    foreach {cell count} [concat $counts $spare_ties] {
        set master [$tech_db findMaster $cell$spare_flavor]
        if {$master eq "NULL"} {
            error "no cell $cell$spare_flavor"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $master
        }
    }
    set total 0
    foreach master $masters {
        incr total [$master getWidth]
    }
    set width [expr {int(1.3 * $total / $spare_island_rows)}]

    # Nearest window to the unit's median in which every cell fits.
    set candidates {}
    set step [expr {10 * $site_width}]
    set reach [expr {round($spare_search_width * $dbu)}]
    set first 0
    foreach y $row_ys {
        if {abs($y - $target_y) < abs([lindex $row_ys $first] - $target_y)} {
            set first [lsearch -exact $row_ys $y]
        }
    }
    for {set r [expr {max(0, $first - $spare_search_rows)}]} {$r <= min([llength $row_ys] - 1, $first + $spare_search_rows)} {incr r} {
        set y [lindex $row_ys $r]
        for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
            set x [expr {$target_x + $dx - $width / 2}]
            set x [expr {$x - ($x % $site_width)}]
            set cx [expr {$x + $width / 2}]
            set cy [expr {$y + $spare_island_rows * $row_height / 2}]
            lappend candidates [list [expr {hypot($cx - $target_x, $cy - $target_y)}] $x $y]
        }
    }
    set places {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set places [pack $masters $x $y $width]
        if {[llength $places]} break
    }
    if {![llength $places]} {
        error "spare island $island: no free window near [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]"
    }

    # Cells, ties and clocks
    set ties_low {}
    set number 0
    set clock_net [[$block findBTerm $clock] getNet]
    set cells {}
    foreach place $places {
        lassign $place master x y
        set cell [string tolower [string map [list $spare_flavor ""] [$master getName]]]
        set inst [odb::dbInst_create $block $master "spare_${island}_${cell}_$number"]
        incr number
        $inst setOrient [row_orient $y $x]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $x $y [expr {$x + [$master getWidth]}] [expr {$y + $row_height}]
        if {[string match TIELO* [$master getName]]} {
            set net [odb::dbNet_create $block "spare_${island}_low[llength $ties_low]"]
            [$inst findITerm L] connect $net
            lappend ties_low $net
        }
        lappend cells $inst
    }
    set low 0
    foreach inst $cells {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match SDF* $name]} {
            [$inst findITerm D] connect [lindex $ties_low [expr {$low % 2}]]
            [$inst findITerm CLK] connect $clock_net
            incr low
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            [$inst findITerm [$mterm getName]] connect [lindex $ties_low [expr {$low % 2}]]
            incr low
        }
        $inst setDoNotTouch 1
    }
    foreach net $ties_low {
        $net setDoNotTouch 1
    }
    incr placed_count [llength $cells]
    puts [format "spare island %-16s %3d cells at %.2f %.2f, unit median %.2f %.2f" $island [llength $cells] \
        [expr {[lindex $places 0 1] / double($dbu)}] [expr {[lindex $places 0 2] / double($dbu)}] \
        [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
}
puts "spare cells: $placed_count"

# The plan of every spare, for the check after routing.
proc write_spares {path} {
    set out [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    close $out
}
