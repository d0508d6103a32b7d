# Outline of the final layouts: the slice's utilization, the top's aspect ratio, its two rows of
# slices and the gaps between them
# Environment: SLICE_DB, TOP_DB (read one a session, as LEVEL says), SLICE_DEF for the top

set level $::env(LEVEL)
set failures 0

proc judge {ok message} {
    global failures level
    if {$ok} {
        puts "PASS outline $level: $message"
    } else {
        puts "FAIL outline $level: $message"
        incr failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc name {inst} {
    string map {\\ ""} [$inst getName]
}

proc box_area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

proc finish {} {
    global failures level
    if {$failures} {
        puts "check_outline $level: $failures failures"
        exit 1
    }
    puts "check_outline $level: pass"
    exit 0
}

# Slice utilization
# Cells, taps and SRAMs over the core, as the starting figure is counted. Fill is left out. Only
# the start has a target, which the floorplan check holds on the floorplan database, so the
# final figure is given for comparison.
if {$level eq "scu_slice"} {
    read_db $::env(SLICE_DB)
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "CORE_SPACER"} continue
        if {$type eq "BLOCK"} {
            set macros [expr {$macros + [box_area [$inst getBBox]]}]
        } else {
            set cells [expr {$cells + [box_area [$inst getBBox]]}]
        }
    }
    set core [box_area [$block getCoreArea]]
    if {$core <= 0 || $cells == 0} {
        judge 0 "no core or no cells in $::env(SLICE_DB)"
        finish
    }
    puts [format "INFO outline scu_slice: utilization %.1f%% on the final layout (cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2), against the 46%% start" \
        [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $core]
    finish
}

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Aspect ratio, long side west to east
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
judge [expr {$aspect >= 2.6 && $aspect <= 2.8}] \
    [format "die %.2f x %.2f um, aspect ratio %.2f:1 (2.6 to 2.8, long side west to east)" $width $height $aspect]

# Slices and their rows
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scu_slice"} { lappend slices $inst }
}
if {[llength $slices] < 2} {
    judge 0 "[llength $slices] slices placed"
    finish
}
set rows {}
foreach inst $slices {
    set bottom [[$inst getBBox] yMin]
    if {$bottom ni $rows} { lappend rows $bottom }
}
judge [expr {[llength $rows] == 2}] "[llength $slices] slices in [llength $rows] rows"

# The slice's outline against the final slice layout
set master [[lindex $slices 0] getMaster]
set def [open $::env(SLICE_DEF)]
set die_line ""
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die_line $line
        break
    }
}
close $def
if {$die_line eq "" || ![info exists def_units]} {
    judge 0 "no UNITS or rectangular DIEAREA line in $::env(SLICE_DEF)"
} else {
    set layout [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    set view [list [um [$master getWidth]] [um [$master getHeight]]]
    set same [expr {abs([lindex $layout 0] - [lindex $view 0]) < 0.001 && abs([lindex $layout 1] - [lindex $view 1]) < 0.001}]
    judge $same [format "slice view %.2f x %.2f um, final slice layout %.2f x %.2f um" {*}$view {*}$layout]
}

# Gaps to the nearest slice east and north
# The gaps between the rows are the spine corridor.
set limit 12.0
set gaps 0
foreach inst $slices {
    set box [$inst getBBox]
    set east ""
    set north ""
    foreach other $slices {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set beside [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
        set above [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
        if {$beside && $above} {
            judge 0 "[name $inst] and [name $other] overlap"
            continue
        }
        if {$beside && [$other_box xMin] >= [$box xMax]} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            if {$east eq "" || $gap < [lindex $east 1]} { set east [list $other $gap] }
        }
        if {$above && [$other_box yMin] >= [$box yMax]} {
            set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
            if {$north eq "" || $gap < [lindex $north 1]} { set north [list $other $gap] }
        }
    }
    foreach {kind neighbour} [list channel $east corridor $north] {
        if {$neighbour eq ""} continue
        lassign $neighbour other gap
        incr gaps
        judge [expr {$gap <= $limit}] \
            [format "%s %.2f um between %s and %s (at most %.0f)" $kind $gap [name $inst] [name $other] $limit]
    }
}
if {!$gaps} { judge 0 "no two slices face each other" }

finish
