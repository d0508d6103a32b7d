# scu_top region membership of cells that later steps add

# Cells that repair adds join the zone they stand in, since the legalizer keeps every other cell
# out of a region.
proc adopt_zone_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "cells joined to their regions: $adopted"
}
