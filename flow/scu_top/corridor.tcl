# Spine corridor load: nets whose route guides cross the corridor's width at a few points along it

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set north {}
set south {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "scu_slice"} continue
    if {[$inst getOrient] eq "R0"} { lappend north [[$inst getBBox] yMin] } else { lappend south [[$inst getBBox] yMax] }
}
set corridor_low [tcl::mathfunc::max {*}$south]
set corridor_high [tcl::mathfunc::min {*}$north]
set middle [expr {($corridor_low + $corridor_high) / 2}]
set die_width [[[ord::get_db_block] getDieArea] xMax]

# Guides of each net, as boxes in database units
set in [open $build_dir/route.guide]
set boxes {}
set net ""
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} { set net ""; continue }
    if {[llength $line] == 1} { set net $line; continue }
    if {$net ne ""} { lappend boxes [list $net {*}[lrange $line 0 3] [lindex $line 4]] }
}
close $in

puts "corridor from [expr {$corridor_low / double($dbu)}] to [expr {$corridor_high / double($dbu)}] um"
foreach share {0.15 0.3 0.45 0.6 0.75 0.9} {
    set x [expr {round($share * $die_width)}]
    set crossing [dict create]
    foreach box $boxes {
        lassign $box net x1 y1 x2 y2 layer
        if {$x1 <= $x && $x2 >= $x && $y2 > $corridor_low && $y1 < $corridor_high} {
            dict set crossing $net 1
        }
    }
    puts [format "corridor at x = %.1f um: %d nets" [expr {$x / double($dbu)}] [dict size $crossing]]
}
