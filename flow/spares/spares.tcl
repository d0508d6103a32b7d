# Spare cells on a routed database: spares and their tie cells on free sites, filled again
# LEVEL names the block (scu_slice or scu_top), START_DB its routed final database.
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_platform $vts SS
if {$level eq "scu_top"} { read_lef $::env(SLICE_LEF) }
read_db $::env(START_DB)
source flow/spares/$level.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { stop_flow "no master $name" }
    return $master
}

# Logic cells that anchor the spares
# Every placed standard cell except fill, taps, tie cells and the clock tree's cells counts, so the
# spares follow the logic's density and none stand in the SRAMs' or the slices' area.
proc logic_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match TIE* $name]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        set group [$inst getGroup]
        if {$group ne "NULL" && ![string match $::spare_groups [$group getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $cells
}

# Recursive bisection: COUNT parts of equal cell count, cut across the longer side at each step,
# and the cell nearest each part's centre as its anchor
proc bisect {cells count} {
    if {$count <= 1 || [llength $cells] <= 1} {
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $cells {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set mean_x [expr {$sum_x / [llength $cells]}]
        set mean_y [expr {$sum_y / [llength $cells]}]
        set best {}
        set best_distance inf
        foreach cell $cells {
            set distance [expr {abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y)}]
            if {$distance < $best_distance} {
                set best $cell
                set best_distance $distance
            }
        }
        return [list $best]
    }
    set xs [lsort -integer [lmap cell $cells { lindex $cell 0 }]]
    set ys [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $cells]
    set low_count [expr {$count / 2}]
    set split [expr {int(round([llength $sorted] * double($low_count) / $count))}]
    set split [expr {max(1, min([llength $sorted] - 1, $split))}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $low_count] \
        [bisect [lrange $sorted $split end] [expr {$count - $low_count}]]]
}

# One spare and its tie cell at a point, all inputs on the tie net
set spare_index 0
proc add_spare {kind master_name x y} {
    set number [format %03d $::spare_index]
    incr ::spare_index
    set spare [odb::dbInst_create $::block [master_of $master_name] spare_${kind}_$number]
    set tie [odb::dbInst_create $::block [master_of $::tie_master] spare_tie_$number]
    set net [odb::dbNet_create $::block spare_low_$number]
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
    }
    foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
    }
    $spare setLocation $x $y
    $tie setLocation [expr {$x + [[$spare getMaster] getWidth]}] $y
    foreach inst [list $spare $tie] { $inst setPlacementStatus PLACED }

    # A spare inside a fenced region joins the region's group, or the legalizer would push it out.
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $spare
                $group addInst $tie
                return $spare
            }
        }
    }
    return $spare
}

# Fill out, held cells locked
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set cells [logic_cells]
puts "logic cells: [llength $cells]"

# Logic spares spread over the logic
set added {}
foreach {kind master_name count} $spare_mix {
    foreach anchor [bisect $cells $count] {
        lappend added [add_spare $kind $master_name {*}$anchor]
    }
}

# Spare flops beside the leaf buffers of the main clock groups
# The flops' clocks are tied, so the tree is unchanged until a fix joins one to a leaf.
proc leaf_drivers {net} {
    set leaves {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[$current getName] in $seen} continue
        lappend seen [$current getName]
        set driver {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                if {$driver ne "" && $driver ni $leaves} { lappend leaves $driver }
            }
        }
    }
    return $leaves
}

proc sinks_of {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} { incr count }
        }
    }
    return $count
}

set used_leaves {}
foreach {group root_pattern count flop_master} $spare_flop_groups {
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match $root_pattern [$inst getName]]} { lappend roots $inst }
    }
    if {![llength $roots]} { stop_flow "spare flop group $group: no cell matches $root_pattern" }
    set leaves {}
    foreach root $roots {
        if {[string match ICG* [[$root getMaster] getName]]} {
            set clock_net [[$root findITerm GCLK] getNet]
            lappend leaves {*}[leaf_drivers $clock_net]
            continue
        }
        set clock_net [[$root findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ni $leaves} { lappend leaves [$iterm getInst] }
        }
    }
    if {![llength $leaves]} { stop_flow "spare flop group $group: no leaf buffer found" }
    set leaves [lmap inst $leaves { if {$inst in $used_leaves} continue; set inst }]
    if {![llength $leaves]} { stop_flow "spare flop group $group: every leaf buffer already has spares" }
    set leaf [lindex [lsort -decreasing -integer -index 1 [lmap inst $leaves { list $inst [sinks_of $inst] }]] 0 0]
    lappend used_leaves $leaf
    set box [$leaf getBBox]
    puts "spare flop group $group: [llength $leaves] leaves, beside [$leaf getName] ([sinks_of $leaf] sinks)"
    for {set i 0} {$i < $count} {incr i} {
        lappend added [add_spare flop_$group $flop_master [$box xMin] [$box yMin]]
    }
}

# Legalize the spares only
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} { stop_flow "spare [$inst getName] not placed" }
}
puts "spares added: [llength $added], tie cells: [llength $added]"

# Fill again
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies

# Tie nets
global_route -end_incremental
detailed_route -output_drc $build_dir/spares_drc.rpt -bottom_routing_layer M2 -top_routing_layer $spare_top_layer \
    -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "router markers: $markers"
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
if {$markers} { stop_flow "$markers router markers left" }

# Spares by kind
set counts [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts { puts [format "spares %-24s %4d" $master $count] }
save_stage spares
