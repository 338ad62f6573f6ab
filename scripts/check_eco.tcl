#!/usr/bin/env tclsh
lassign $argv base_path revision_path tolerance limit
if {$limit eq ""} {
    puts stderr "usage: check_eco.tcl BASE_SNAPSHOT REVISION_SNAPSHOT TOLERANCE_PS LIMIT_PERCENT"
    exit 2
}

# SNAPSHOTS
proc load {path} {
    if {![file readable $path]} {
        puts "FAIL  clock tree: snapshot $path is missing"
        puts "FAIL  eco changes: snapshot $path is missing"
        exit 1
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set snapshot [dict create cells {} nets {} sinks {} insts {}]
    foreach line $lines {
        switch -- [lindex $line 0] {
            design - unannotated - fill {
                dict set snapshot [lindex $line 0] [lrange $line 1 end]
            }
            cell - net - sink - inst {
                dict set snapshot [lindex $line 0]s [lindex $line 1] [lrange $line 2 end]
            }
            default {
                puts "FAIL  clock tree: $path has an unknown line: [string range $line 0 80]"
                exit 1
            }
        }
    }
    if {![dict exists $snapshot fill]} {
        puts "FAIL  clock tree: $path ends early"
        exit 1
    }
    return $snapshot
}

set base [load $base_path]
set revision [load $revision_path]
puts "base:     [dict get $base design]"
puts "revision: [dict get $revision design]"

# Up to five examples of each kind of difference are printed.
set problems {}
proc problem {kind text} {
    global problems
    dict lappend problems $kind $text
    if {[llength [dict get $problems $kind]] <= 5} {
        puts "  $kind: $text"
    }
}
proc count {kind} {
    global problems
    expr {[dict exists $problems $kind] ? [llength [dict get $problems $kind]] : 0}
}

# CLOCK TREE CELLS
set base_cells [dict get $base cells]
set revision_cells [dict get $revision cells]
foreach clock {core_clk cfg_clk} {
    set cells [llength [lsearch -all -index 0 [dict values $base_cells] $clock]]
    set sinks [llength [lsearch -all -index 0 [dict values [dict get $base sinks]] $clock]]
    puts "clock tree: base $clock has $cells cells and $sinks sinks"
    if {$cells == 0 || $sinks == 0} {
        puts "FAIL  clock tree: the base has no $clock tree to compare with"
        exit 1
    }
}

dict for {name fields} $base_cells {
    lassign $fields clock master x y orient
    if {![dict exists $revision_cells $name]} {
        problem "cells removed" "$name ($master)"
        continue
    }
    lassign [dict get $revision_cells $name] new_clock new_master new_x new_y new_orient
    if {$new_clock ne $clock} {
        problem "cells on another clock" "$name from $clock to $new_clock"
    }
    if {$new_master ne $master} {
        problem "cells resized" "$name from $master to $new_master"
    }
    if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
        problem "cells moved" "$name from ($x $y) $orient to ($new_x $new_y) $new_orient"
    }
}
dict for {name fields} $revision_cells {
    if {![dict exists $base_cells $name]} {
        problem "cells added" "$name ([lindex $fields 1])"
    }
}

# CLOCK NETS
# A net's pins are its driver, the tree cells it feeds and its sinks.
set base_nets [dict get $base nets]
set revision_nets [dict get $revision nets]
dict for {name fields} $base_nets {
    if {![dict exists $revision_nets $name]} {
        problem "nets removed" $name
        continue
    }
    set pins [lindex $fields 1]
    set new_pins [lindex [dict get $revision_nets $name] 1]
    if {$new_pins ne $pins} {
        set lost [lmap pin $pins { if {$pin in $new_pins} continue; set pin }]
        set gained [lmap pin $new_pins { if {$pin in $pins} continue; set pin }]
        problem "nets changed" "$name lost [llength $lost] pins ([lrange $lost 0 1]), gained [llength $gained] ([lrange $gained 0 1])"
    }
}
dict for {name fields} $revision_nets {
    if {![dict exists $base_nets $name]} {
        problem "nets added" $name
    }
}

# INSERTION DELAY
set base_sinks [dict get $base sinks]
set revision_sinks [dict get $revision sinks]
set largest [dict create slow {0.0 -} fast {0.0 -}]
dict for {pin fields} $base_sinks {
    if {![dict exists $revision_sinks $pin]} {
        problem "sinks removed" $pin
        continue
    }
    lassign $fields clock slow fast
    lassign [dict get $revision_sinks $pin] new_clock new_slow new_fast
    if {$new_clock ne $clock} {
        problem "sinks on another clock" "$pin from $clock to $new_clock"
    }
    set off {}
    foreach corner {slow fast} old [list $slow $fast] new [list $new_slow $new_fast] {
        if {![string is double -strict $old] || ![string is double -strict $new]} {
            problem "sinks without arrival" "$pin at $corner"
            continue
        }
        set difference [expr {abs($new - $old)}]
        if {$difference > [lindex [dict get $largest $corner] 0]} {
            dict set largest $corner [list $difference $pin]
        }
        if {$difference > $tolerance} {
            lappend off [format "%s %.1f to %.1f ps" $corner $old $new]
        }
    }
    if {[llength $off]} {
        problem "sinks late or early" "$pin at [join $off {, }]"
    }
}
dict for {pin fields} $revision_sinks {
    if {![dict exists $base_sinks $pin]} {
        problem "sinks added" $pin
    }
}
foreach {corner label} {slow SS fast FF} {
    lassign [dict get $largest $corner] difference pin
    if {$pin eq "-"} {
        puts "clock tree: every insertion delay at $label is unchanged"
    } else {
        puts [format "clock tree: largest insertion delay difference at %s %.3f ps (%s)" $label $difference $pin]
    }
}

puts [format "clock tree: %s drivers without parasitics in the base and %s in the revision, none of them on a clock" \
    [dict get $base unannotated] [dict get $revision unannotated]]

set summary [format "%d cells, %d nets, %d sinks, insertion delay within %s ps at SS and FF" \
    [dict size $base_cells] [dict size $base_nets] [dict size $base_sinks] $tolerance]
if {[dict size $problems] == 0} {
    puts "pass  clock tree: $summary"
} else {
    set found [lmap kind [dict keys $problems] { format "%s %d" $kind [count $kind] }]
    puts "FAIL  clock tree: [join $found {, }]; base $summary"
}
set failed [expr {[dict size $problems] > 0}]

# CHANGE COUNT
# The basis is every placed instance of the base but fill and decap cells. An instance left unplaced by the
# revision counts as removed, and one both resized and moved counts once.
set problems {}
set basis {}
dict for {name fields} [dict get $base insts] {
    if {[lindex $fields 4]} {
        dict set basis $name [lrange $fields 0 3]
    }
}
if {[dict size $basis] == 0} {
    puts "FAIL  eco changes: the base has no placed instances"
    exit 1
}
puts [format "eco changes: basis %d placed instances of the base, %d fill and decap cells left out" \
    [dict size $basis] [dict get $base fill]]

set revision_insts [dict get $revision insts]
set changed 0
dict for {name fields} $basis {
    if {![dict exists $revision_insts $name] || ![lindex [dict get $revision_insts $name] 4]} {
        problem removed $name
        incr changed
        continue
    }
    lassign $fields master x y orient
    lassign [dict get $revision_insts $name] new_master new_x new_y new_orient
    set resized [expr {$new_master ne $master}]
    set moved [expr {$new_x != $x || $new_y != $y || $new_orient ne $orient}]
    if {$resized} {
        problem resized "$name from $master to $new_master"
    }
    if {$moved} {
        problem moved "$name from ($x $y) $orient to ($new_x $new_y) $new_orient"
    }
    if {$resized || $moved} {
        incr changed
    }
}
dict for {name fields} $revision_insts {
    if {![dict exists $basis $name]} {
        problem added "$name ([lindex $fields 0])"
        incr changed
    }
}

set share [expr {100.0 * $changed / [dict size $basis]}]
set detail [format "%d added, %d removed, %d resized, %d moved, %d instances changed, %.2f%% of the basis (limit %s%%)" \
    [count added] [count removed] [count resized] [count moved] $changed $share $limit]
if {$share <= $limit} {
    puts "pass  eco changes: $detail"
} else {
    puts "FAIL  eco changes: $detail"
    set failed 1
}
exit $failed
