# scu_top, 1.20 GHz grade: placement as the top's, with the scan ports' buffers held beside their pins
source flow/scu_top/setup.tcl
read_platform $vts
read_slice_views
load_stage floorplan

source flow/scu_top/regions.tcl

# First spread for the scan order
global_placement -density 0.65

# Scan chains
# Chains 0 to 15 run through the slices as the RTL joins them. The top's own geo_clk flops fill
# chains 16 to 18 and its fab_clk flops chain 19.
stitch_scan_chains {{geo_clk 16 3} {fab_clk 19 1}} $build_dir/scan_chains.txt

# Port buffers
buffer_ports -inputs -outputs

# Scan port buffers
# Each scan port's buffer is held in a region over the nearest free row under or over its pin,
# within 10 um of the pin in x, before the zones adopt the new buffers. Revision A's top left the buffers of the
# gap east of the third column, which has no rows, to the placer, which put one 120 um away, so its
# route stage moves them into the corridor. Pins whose nearest row lies inside a zone stay with the
# zone, which is already beside them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend macros [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
set scan_buffers {}
set windows [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set buffers [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $buffers] != 1} { stop_flow "[$bterm getName] drives or loads [llength $buffers] cells, not its buffer alone" }
    set buffer [lindex $buffers 0]
    lappend scan_buffers [list $bterm $buffer $x]
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set x0 [expr {max($x - $reach, [$box xMin])}]
        set x1 [expr {min($x + $reach, [$box xMax])}]
        set covered 0
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            if {$x0 < $mx1 && $x1 > $mx0 && [$box yMin] < $my1 && [$box yMax] > $my0} { set covered 1 }
        }
        if {$covered} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $row; set best $distance }
    }
    if {$nearest eq ""} { stop_flow "no row spans [$bterm getName]" }
    set box [$nearest getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set zoned 0
    foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$x >= $fx0 && $x < $fx1 && $row_y >= $fy0 && $row_y < $fy1} { set zoned 1 }
    }
    if {$zoned} continue
    dict lappend windows [$nearest getName] [list [expr {max($x - $reach, [$box xMin])}] [expr {min($x + $reach, [$box xMax])}] \
        [$box yMin] [$box yMax] $buffer]
}
set count 0
dict for {row spans} $windows {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1 y0 y1 buffer
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            lset merged end 4 [concat [lindex $merged end 4] [list $buffer]]
        } else {
            lappend merged [list $x0 $x1 $y0 $y1 [list $buffer]]
        }
    }
    foreach span $merged {
        lassign $span x0 x1 y0 y1 buffers
        set name "scan_ports_$count"
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach buffer $buffers { $group addInst $buffer }
        puts [format "%s: %d buffers, x %.2f to %.2f um, y %.2f um" $name [llength $buffers] \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        incr count
    }
}
adopt_zone_cells

# Timing-driven placement
# The placer may not buffer or size here, because its new cells would join no region.
global_placement -timing_driven -skip_initial_place -density 0.65 -keep_resize_below_overflow 0

source flow/scu_top/reset_tree.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
adopt_zone_cells
detailed_placement

# Setup repair
# Sizing and buffering only in RVT and LVT, so the SLVT share stays as synthesis left it.
estimate_parasitics -placement
puts "before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# The reset paths into the east zone cannot meet from the west pin, so the repair is told to
# carry on with the paths that can.
source $::env(PNR_HOOKS)
before_setup_repair
repair_timing -setup
adopt_zone_cells
detailed_placement
check_placement -verbose
check_macros {R0 MX}

# Scan port buffers within 20 um of their pins in x, so that the route stage moves none
foreach entry $scan_buffers {
    lassign $entry bterm buffer x
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) > 2 * $reach} {
        stop_flow [format "%s stands %.1f um from [$bterm getName]" [$buffer getName] [expr {abs($bx - $x) / double($dbu)}]]
    }
}
puts "scan port buffers beside their pins: [llength $scan_buffers]"

# Placed timing, SS with OCV and uncertainty
estimate_parasitics -placement
check_constraints
source flow/common/report.tcl
report_stage placed
save_stage placed
