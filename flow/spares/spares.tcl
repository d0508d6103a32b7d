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

# Farthest-point spread: the first spare at the logic cell nearest the logic's centre, each next
# one at the logic cell farthest from the spares placed so far, so that the largest distance from
# any logic cell to a spare of the kind stays small in the slices' channels as in dense logic.
proc spread {cells count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set next 0
    set best inf
    set index 0
    foreach cell $cells {
        set distance [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set next $index
        }
        incr index
    }
    set nearest [lrepeat [llength $cells] inf]
    set anchors {}
    while {[llength $anchors] < $count} {
        lassign [lindex $cells $next] anchor_x anchor_y
        lappend anchors [list $anchor_x $anchor_y]
        set far -1
        set index 0
        foreach cell $cells reach $nearest {
            set distance [expr {abs([lindex $cell 0] - $anchor_x) + abs([lindex $cell 1] - $anchor_y)}]
            if {$distance < $reach} {
                set reach $distance
                lset nearest $index $distance
            }
            if {$reach > $far} {
                set far $reach
                set next $index
            }
            incr index
        }
    }
    return [refine $cells $anchors]
}

# The farthest-point spread is within twice the best largest distance. A few rounds bring it
# closer: each spare moves to the logic cell nearest the Manhattan centre of the cells it serves,
# and the round is kept if the largest distance fell.
proc largest_reach {cells anchors} {
    set largest 0
    set owners {}
    foreach cell $cells {
        lassign $cell x y
        set best inf
        set owner 0
        set index 0
        foreach anchor $anchors {
            set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            if {$distance < $best} {
                set best $distance
                set owner $index
            }
            incr index
        }
        lappend owners $owner
        if {$best > $largest} { set largest $best }
    }
    list $largest $owners
}

proc refine {cells anchors} {
    lassign [largest_reach $cells $anchors] largest owners
    for {set round 0} {$round < 8} {incr round} {
        set bounds [lrepeat [llength $anchors] {inf -inf inf -inf}]
        foreach cell $cells owner $owners {
            lassign $cell x y
            lassign [lindex $bounds $owner] u_low u_high v_low v_high
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            lset bounds $owner [list [expr {min($u_low, $u)}] [expr {max($u_high, $u)}] \
                [expr {min($v_low, $v)}] [expr {max($v_high, $v)}]]
        }
        set moved {}
        foreach anchor $anchors bound $bounds {
            lassign $bound u_low u_high v_low v_high
            if {$u_low == inf} {
                lappend moved $anchor
                continue
            }
            set u [expr {($u_low + $u_high) / 2.0}]
            set v [expr {($v_low + $v_high) / 2.0}]
            lappend moved [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
        }
        set snapped {}
        foreach point $moved {
            lassign $point x y
            set best inf
            set nearest $point
            foreach cell $cells {
                set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $cell
                }
            }
            lappend snapped $nearest
        }
        lassign [largest_reach $cells $snapped] new_largest new_owners
        if {$new_largest >= $largest} break
        set largest $new_largest
        set owners $new_owners
        set anchors $snapped
    }
    puts [format "spread: %d spares, largest distance %.1f um" [llength $anchors] [expr {$largest / 1000.0}]]
    return $anchors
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
    # Every input is tied, a flop's clock pin among them.
    foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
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
    foreach anchor [spread $cells $count] {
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
