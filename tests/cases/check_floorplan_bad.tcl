# A placed slice spoiled in three ways that check_floorplan must report:
# an SRAM turned by 90 degrees, a pin moved to M4 away from the south edge, and chain 2 cut after its first flop.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name {bx_valid[0]} -layer M4 -location "[expr {[$die xMax] / double($dbu) / 2}] [expr {[$die yMax] / double($dbu) - 0.2}]" -pin_size {0.4 0.024}

set net [[$block findBTerm {scan_in[2]}] getNet]
foreach step {1 2 3} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            [$inst findITerm QN] disconnect
            set net ""
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    if {$net eq ""} break
}

write_db $::env(BAD_DB)
