# A final top spoiled in two ways that check_outline must report: the die 30 um taller, which takes
# the aspect ratio to 2.34:1, and the slice nearest the north-east corner moved 4 um east, which
# widens its channel to the west to 15.66 um.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 30 * $dbu}]]

set corner ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scu_slice"} continue
    set box [$inst getBBox]
    if {$corner eq "" || [$box xMin] + [$box yMin] > [lindex $corner 1]} {
        set corner [list $inst [expr {[$box xMin] + [$box yMin]}]]
    }
}
set inst [lindex $corner 0]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4 * $dbu}] $y
puts "moved [$inst getName] east by 4 um"

write_db $::env(BAD_DB)
