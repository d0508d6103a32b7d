# scu_top placement regions: spine midpoint registers at the midpoint, the corridor kept for the spine

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Slice rows and corridor
set north {}
set south {}
set slice_west {}
set slice_east {}
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scu_slice"} continue
    set box [$inst getBBox]
    lappend slice_west [$box xMin]
    lappend slice_east [$box xMax]
    lappend west_edges [$box xMin]
    lappend east_edges [$box xMax]
    if {[$inst getOrient] eq "R0"} { lappend north [list [$box xMin] [$box xMax] [$box yMin]] } else { lappend south [$box yMax] }
}
set corridor_low [tcl::mathfunc::max {*}$south]
set corridor_high [tcl::mathfunc::min {*}[lmap slice $north { lindex $slice 2 }]]
set slice_west [tcl::mathfunc::min {*}$slice_west]
set slice_east [tcl::mathfunc::max {*}$slice_east]

# Midpoint registers, by name
# Every register named here must exist, so that a renamed one fails the run instead of escaping
# its region.
set midpoint_registers {
    far_valid far_first far_last far_load far_keep far_bank far_beat far_box
    far_cf_we far_cf_re far_cf_addr far_cf_wdata slice_cf_sel pass_aligned
    mid_rdata mid_rp_start mid_rp_go mid_rp_valid mid_rp_idx mid_rp_done mid_rp_lastrd
    near_rp_bank near_rp_last_word
}
set matches [dict create]
foreach register $midpoint_registers { dict set matches $register 0 }
set group_members {}
set midpoint_area 0
foreach inst [$block getInsts] {
    if {![regexp {^u_spine\.([a-z_]+)(\\?\[|\$|$)} [$inst getName] -> register]} continue
    if {![dict exists $matches $register]} continue
    dict incr matches $register
    lappend group_members $inst
    set master [$inst getMaster]
    set midpoint_area [expr {$midpoint_area + double([$master getWidth]) * [$master getHeight]}]
}
set missing [dict keys [dict filter $matches value 0]]
if {[llength $missing]} { stop_flow "midpoint registers not found: $missing" }

# Both reset stages sit at the midpoint too, beside the geo_rst_n pin in the gap south of it, so
# that the top's copy reaches both zones and the slices' copy the end columns in one cycle.
foreach stage {reset_stage1 reset_stage2} {
    set reset_stage [$block findInst "u_reset_pipe.${stage}\$_DFF_P_"]
    if {$reset_stage eq "NULL"} { stop_flow "reset stage u_reset_pipe.$stage not found" }
    lappend group_members $reset_stage
}

# Midpoint region
# The registers stand in the rows of the gap between the second and third columns, filled to 45%
# and centred on the corridor. Placed in the corridor itself, they reached into the front of the
# third column, where half of the box bus then crossed twice, and the corridor's busiest point
# carried about 580 nets. At 60% the repair buffers that join the region left no room to legalize.
set halo [expr {round(1.08 * $dbu)}]
set gap_west [expr {[lindex [lsort -integer -unique $east_edges] 1] + $halo}]
set gap_east [expr {[lindex [lsort -integer -unique $west_edges] 2] - $halo}]
set corridor_middle [expr {($corridor_low + $corridor_high) / 2}]
set midpoint_half [expr {round($midpoint_area / ($gap_east - $gap_west) / 0.45 / 2)}]
set midpoint_low [expr {$corridor_middle - $midpoint_half}]
set midpoint_high [expr {$corridor_middle + $midpoint_half}]
set region [odb::dbRegion_create $block spine_midpoint]
odb::dbBox_create $region $gap_west $midpoint_low $gap_east $midpoint_high
set group [odb::dbGroup_create $region spine_midpoint]
foreach inst $group_members { $group addInst $inst }
puts [format "midpoint region: %d registers from x %.2f to %.2f um and y %.2f to %.2f um" [llength $group_members] \
    [expr {$gap_west / double($dbu)}] [expr {$gap_east / double($dbu)}] \
    [expr {$midpoint_low / double($dbu)}] [expr {$midpoint_high / double($dbu)}]]

# Zone registers, by name
# The west zone takes the front, batch control, the bridge and the registers, the east zone the
# replay sequencer and the assembler. Every pattern must match, as for the midpoint.
set zone_patterns {
    west {^u_front\.}
    west {^u_batch_ctrl\.}
    west {^u_reg_bridge\.}
    west {^u_ahb_slave\.}
    west {^u_top_regs\.}
    west {^u_spine\.(west_rdata_d1|near_rdata)}
    east {^u_replay_seq\.}
    east {^u_vis_assembler\.}
}
set zone_of [dict create]
set matches [dict create]
foreach {zone pattern} $zone_patterns { dict set matches $pattern 0 }
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach {zone pattern} $zone_patterns {
        if {[regexp $pattern [$inst getName]]} {
            dict set zone_of [$inst getName] $zone
            dict incr matches $pattern
            break
        }
    }
}
set missing [dict keys [dict filter $matches value 0]]
if {[llength $missing]} { stop_flow "zone patterns that match no cell: $missing" }

# Reset inverters
# The inverters and buffers behind the top's registered reset stay at the corridor's midpoint
# beside its register. Left free, they drift towards the largest group of loads and the others
# then wait for a wire there and back.
proc reset_cone {} {
    set stage [[ord::get_db_block] findInst {u_reset_pipe.reset_stage1$_DFF_P_}]
    set todo {}
    foreach iterm [$stage getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
    }
    set cone {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        lappend cone $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
    }
    return $cone
}

foreach net [reset_cone] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getGroup] eq "NULL"} {
        [$block findGroup spine_midpoint] addInst [$driver getInst]
    }
}

# Merge cells
# Logic behind a slice output merges the columns' read-back and replay buses. It belongs to no
# zone, so it stays in the corridor beside its columns.
set merge [dict create]
set todo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scu_slice"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
    }
}
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $merge $name] || [dict exists $zone_of $name] || [$inst getGroup] ne "NULL"} continue
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
        dict set merge $name 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
        }
    }
}

# Logic in front of each zone register joins its zone; logic that two zones share joins neither.
set claimed [dict create]
dict for {name zone} $zone_of {
    set todo {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
        lappend todo [$iterm getNet]
    }
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set driver [$inst getName]
            if {[dict exists $zone_of $driver] || [dict exists $merge $driver] || [$inst getGroup] ne "NULL"} continue
            if {[[$inst getMaster] isBlock] || [regexp {^(SDF|ICG|TAP)} [[$inst getMaster] getName]]} continue
            if {[dict exists $claimed $driver] && [dict get $claimed $driver] ne $zone} {
                dict set claimed $driver shared
                continue
            }
            if {[dict exists $claimed $driver]} continue
            dict set claimed $driver $zone
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
            }
        }
    }
}
dict for {name zone} $claimed {
    if {$zone ne "shared"} { dict set zone_of $name $zone }
}

# Zone regions
# The east zone takes only the middle 100 um of its edge, beside its ports and the corridor, so
# that its logic is not spread over the full height.
set east_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set east_half [expr {50 * $dbu}]
set zone_boxes [dict create \
    west [list [$core xMin] [$core yMin] $slice_west [$core yMax]] \
    east [list $slice_east [expr {$east_middle - $east_half}] [$core xMax] [expr {$east_middle + $east_half}]]]
set zone_groups [dict create]
dict for {zone box} $zone_boxes {
    set region [odb::dbRegion_create $block "zone_$zone"]
    odb::dbBox_create $region {*}$box
    dict set zone_groups $zone [odb::dbGroup_create $region "zone_$zone"]
}
set counts [dict create west 0 east 0]
dict for {name zone} $zone_of {
    [dict get $zone_groups $zone] addInst [$block findInst $name]
    dict incr counts $zone
}
puts "zone cells: west [dict get $counts west], east [dict get $counts east],\
    merge [dict size $merge], shared [llength [lsearch -all [dict values $claimed] shared]]"

source flow/scu_top/zones.tcl
