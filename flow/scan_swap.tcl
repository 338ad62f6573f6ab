# SCAN SWAP
# Every flop becomes its scan twin under the same name. ASAP7 has scan flops only with QN, so D, CLK and QN
# keep their nets. SI and SE stay open until the stitch after global placement, so that the enable's
# thousands of loads neither pull the placement nor get a tree before the flops have places.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge size suffix]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_$suffix]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [ord::get_db_block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

# Flops that have no scan twin would break a chain.
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        error "[$inst getName] is a $name, which has no place in a scan chain"
    }
}
puts "scan swap: $swapped flops"
