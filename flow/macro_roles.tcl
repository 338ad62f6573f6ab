# MACRO ROLES
# Each bank stripe holds, west to east, T0 (pins east), C0 (pins west) and T1 (pins east) back to back,
# then C1 (pins west), so that each pair of ways has its logic between its own two macros.
set bank_roles {T0 C0 T1 C1}
set role_orient {T0 MY C0 R0 T1 MY C1 R0}
set role_patterns {
    T0 {tag_?0}
    T1 {tag_?1}
    C0 {(count|cnt)_?0}
    C1 {(count|cnt)_?1}
}
set queue_pattern {(ntf|queue)}

# Returns the bank macros as {bank {role inst}} and the queue macros sorted by name.
proc macro_roles {} {
    global macro_master role_patterns queue_pattern bank_count
    set banks {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] ne $macro_master} {
            error "macro [$inst getName] is a [$master getName], not a $macro_master"
        }
        set name [$inst getName]
        if {[regexp -nocase $queue_pattern $name]} {
            lappend queue $inst
            continue
        }
        if {![regexp {bank\D*(\d+)} $name -> bank]} {
            error "macro $name belongs to no bank and to the queue"
        }
        set found {}
        dict for {role pattern} $role_patterns {
            if {[regexp -nocase $pattern [string range $name [string first bank $name] end]]} {
                lappend found $role
            }
        }
        if {[llength $found] != 1 || [dict exists $banks $bank [lindex $found 0]]} {
            error "macro $name has no single free role in bank $bank: $found"
        }
        dict set banks $bank [lindex $found 0] $inst
    }
    if {[dict size $banks] != $bank_count || [llength $queue] != 2} {
        error "expected $bank_count banks and 2 queue macros, found banks [dict keys $banks] and [llength $queue] queue macros"
    }
    foreach bank [dict keys $banks] {
        if {[dict size [dict get $banks $bank]] != 4} {
            error "bank $bank has the macros [dict keys [dict get $banks $bank]]"
        }
    }
    set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue]
    list $banks $queue
}
