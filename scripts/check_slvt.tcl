#!/usr/bin/env tclsh
lassign $argv path limit
if {$path eq ""} {
    puts stderr "usage: check_slvt.tcl NETLIST_OR_DEF \[LIMIT_PERCENT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 28.0                       ;# percent of cells, the specification's limit
}

# MASTERS
# A DEF names each instance's master after its own name in COMPONENTS, a netlist before it.
set file [open $path]
set text [read $file]
close $file
if {[string match *.def $path]} {
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < $first} {
        puts "FAIL  slvt share: $path has no COMPONENTS section"
        exit 1
    }
    set cells [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} [string range $text $first $last]]
} else {
    set cells [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(} $text]
}

# COUNTS
# Taps, fill and decaps are counted apart, because they carry no logic and would dilute the share. So are
# the spare cells, which are outside the function until a change uses them.
set counts [dict create logic 0 logic_slvt 0 physical 0 physical_slvt 0 spare 0 spare_slvt 0]
foreach {match first second} $cells {
    lassign [expr {[string match *.def $path] ? [list $first $second] : [list $second $first]}] name master
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    set kind [expr {[regexp {^(TAPCELL|FILLER|DECAP)} $master] ? "physical" : [string match spare_* $name] ? "spare" : "logic"}]
    dict incr counts $kind
    if {$vt eq "SL"} {
        dict incr counts ${kind}_slvt
    }
}
dict with counts {}
if {$logic == 0} {
    puts "FAIL  slvt share: no standard cells found in $path"
    exit 1
}
set share [expr {100.0 * $logic_slvt / $logic}]
set share_all [expr {100.0 * ($logic_slvt + $physical_slvt + $spare_slvt) / ($logic + $physical + $spare)}]
set detail [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%), %d spare cells apart; with %d taps and fill cells, %.1f%%" \
    $logic_slvt $logic $share $limit $spare $physical $share_all]
if {$share > $limit} {
    puts "FAIL  slvt share: $detail"
    exit 1
}
puts "pass  slvt share: $detail"
