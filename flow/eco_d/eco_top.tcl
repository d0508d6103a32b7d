# scu_top ECO D on a routed top (revision B's or revision C's): the slice write's hold-off from the
# patched netlist, the front and batch control moved onto the slices' reset copy, and only changed
# nets rerouted
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
source flow/eco/eco.tcl
read_corners $vts {SS FF}
set ::clock_tree_built 1
read_db $::env(START_DB)
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Start
set start [record_cells]
set start_frozen [frozen_parts]
check_scan_chains "start"
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "start, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
remove_fillers

# Target netlist
# Revision B's top already holds ECO B's grafted cells and nets, so the names of this ECO's count on
# from the highest of theirs.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^eco_graft_(?:net_)?(\d+)$} [$object getName] -> number] && $number > $graft::count} {
        set graft::count $number
    }
}
set names_before $graft::count
set new_netlist [read_gate_netlist $::env(NEW_NETLIST)]
set points [read_eco_points $::env(ECO_POINTS)]

# The front's and batch control's registers change only in their reset, which moves from the top's
# copy to the slices' copy. Copied whole, a cone of batch control ran 36 ps slower from w_valid than
# the repaired cone that it replaced, so these registers keep their cones and only the pins that
# read the top's reset tree move (below).
set moved_resets [lsearch -all -inline -regexp -index 1 $points {^u_(batch_ctrl|front)\.}]
if {[llength [lsearch -all -inline -not -index 0 $moved_resets changed]]} { stop_flow "a register of the front or batch control is new or removed" }
set points [lsearch -all -inline -not -regexp -index 1 $points {^u_(batch_ctrl|front)\.}]
source $::env(ECO_HOOKS)
open_eco_trial
graft_changes $new_netlist $points scan_en
puts "cones copied into the trial: [expr {$graft::count - $names_before}] cells and nets"
write_verilog $build_dir/eco_target.v
undo_eco_trial

# Logic
# Spare cells have open outputs, so they are kept out of the sweep of dead logic.
source $::env(PNR_HOOKS)
global_route -start_incremental
puts "clock tree cells held: [hold_clock_tree 1]"
take_eco_netlist $build_dir/eco_target.v
report_cell_changes $start "after the netlist"
set spares [get_cells -quiet spare_*]
if {[llength $spares]} { set_dont_touch $spares }
eliminate_dead_logic
if {[llength $spares]} { unset_dont_touch $spares }
if {[llength [get_cells -quiet spare_*]] != [llength $spares]} { stop_flow "the sweep took spare cells" }
hold_clock_tree 0
report_cell_changes $start "after the sweep"
set port_nets [keep_port_buffers $start]

# Reset of the front and batch control
# Every pin of those registers' cones that reads the top's reset tree reads the same polarity of
# the slices' copy instead. A gate that depends on the reset and also feeds a register whose reset
# stays (the apply term, which the top's register block shares) is copied for the moved registers.
set tree [dict create]
set stage [$block findInst {u_reset_pipe.reset_stage1$_DFF_P_}]
set late [$block findInst {u_reset_pipe.reset_stage2$_DFF_P_}]
if {$stage eq "NULL" || $late eq "NULL"} { stop_flow "reset stages not found" }
set todo [list [list [[$stage findITerm QN] getNet] 0]]
while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net inversions
    if {[dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] $inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
        set step [string match INV* [[$inst getMaster] getName]]
        lappend todo [list [[$inst findITerm Y] getNet] [expr {($inversions + $step) % 2}]]
    }
}
proc on_tree {iterm} {
    expr {[$iterm getNet] ne "NULL" && [dict exists $::tree [[$iterm getNet] getName]]}
}
proc gate_inputs {inst} {
    lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }
}
proc gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Gates of the moved registers' cones
set moved_names [lmap point $moved_resets { string map {\\ {}} [lindex $point 1] }]
set cone [dict create]
foreach name $moved_names {
    set register [$block findInst $name]
    if {$register eq "NULL"} { stop_flow "register $name not found" }
    set todo [list [[$register findITerm D] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $tree [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $cone [$inst getName]] || [is_register_master [$inst getMaster]]} continue
        dict set cone [$inst getName] $inst
        foreach iterm [gate_inputs $inst] { lappend todo [$iterm getNet] }
    }
}

# Those that depend on the reset, and among them those that also feed a register that stays
set dependent [dict create]
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $cone {
        if {[dict exists $dependent $name]} continue
        foreach iterm [gate_inputs $inst] {
            set driver [[$iterm getNet] getFirstOutput]
            if {[on_tree $iterm] || ($driver ne "NULL" && [dict exists $dependent [[$driver getInst] getName]])} {
                dict set dependent $name $inst
                set changed 1
                break
            }
        }
    }
}
set shared [dict create]
dict for {name inst} $dependent {
    set todo [list [[gate_output $inst] getNet]]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[$load getName] in $seen} continue
            lappend seen [$load getName]
            if {[is_register_master [$load getMaster]]} {
                if {[string map {\\ {}} [$load getName]] ni $moved_names} { dict set shared $name $inst }
                continue
            }
            lappend todo [[gate_output $load] getNet]
        }
    }
}

# Copies of the shared gates, their inputs from the copies of the shared gates ahead of them, and
# the moved side's pins onto the copies' outputs
set copies [dict create]
set copy_count 0
dict for {name inst} $shared {
    set copy [odb::dbInst_create $block [$inst getMaster] "eco_d_west_copy_[incr copy_count]"]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $copy }
    set output [odb::dbNet_create $block "eco_d_west_copy_[set copy_count]_net"]
    [gate_output $copy] connect $output
    dict set copies $name [list $copy $output]
}
set west_pins {}
dict for {name entry} $copies {
    lassign $entry copy output
    set inst [dict get $shared $name]
    foreach iterm [gate_inputs $inst] {
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        set driver [[$iterm getNet] getFirstOutput]
        if {[on_tree $iterm]} {
            $pin connect [$iterm getNet]
            lappend west_pins $pin
        } elseif {$driver ne "NULL" && [dict exists $copies [[$driver getInst] getName]]} {
            $pin connect [lindex [dict get $copies [[$driver getInst] getName]] 1]
        } else {
            $pin connect [$iterm getNet]
        }
    }
    foreach iterm [[[gate_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_name [$load getName]
        if {[dict exists $shared $load_name]} continue
        if {[dict exists $dependent $load_name] || [string map {\\ {}} $load_name] in $moved_names} {
            lappend joined_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $output
        }
    }
    lappend joined_nets $output
}
dict for {name inst} $dependent {
    if {[dict exists $shared $name]} continue
    foreach iterm [gate_inputs $inst] {
        if {[on_tree $iterm]} { lappend west_pins $iterm }
    }
}
if {![llength $west_pins]} { stop_flow "no cone of the front or batch control reads the reset tree" }
puts "moved resets: [llength $moved_names] registers, [dict size $dependent] gates on the reset, [dict size $shared] copied, [llength $west_pins] pins"

# Each polarity gets a driver beside the slices' copy, a buffer for each group of up to 8 pins
# placed among them, and repeaters about every 50 um from the driver to the groups' middle, all LVT.
# The slices' copy is clocked about 120 ps after the west zone's registers, and with groups of 12
# behind BUFx4 buffers the grade's credit counter missed sign-off's setup by 1.4 ps (run 45).
proc place_new {inst location group} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
}
set late_high [[$late findITerm QN] getNet]
lappend joined_nets $late_high
set by_polarity [dict create 0 {} 1 {}]
foreach iterm $west_pins {
    dict lappend by_polarity [dict get $tree [[$iterm getNet] getName]] $iterm
}
foreach polarity {0 1} master {BUFx4f_ASAP7_75t_L INVx4_ASAP7_75t_L} name {west_reset_high west_reset_low} {
    set pins [dict get $by_polarity $polarity]
    if {![llength $pins]} continue
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_driver]
    place_new $driver [$late getLocation] [$late getGroup]
    [$driver findITerm A] connect $late_high
    set net [odb::dbNet_create $block $name]
    [$driver findITerm Y] connect $net
    foreach iterm $pins {
        lappend joined_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    lappend joined_nets $net
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $pins]
    set group_inputs {}
    set sum_x 0
    set sum_y 0
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
        set members [lrange $sorted $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set x [expr {$x / double([llength $members])}]
        set y [expr {$y / double([llength $members])}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap iterm $members {
            sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name ${name}_group -net_name ${name}_group]
        lappend group_inputs [sta::find_pin [get_full_name $buffer]/A]
    }
    set groups [llength $group_inputs]
    set middle_x [expr {$sum_x / $groups}]
    set middle_y [expr {$sum_y / $groups}]
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {double(abs($middle_x - $driver_x) + abs($middle_y - $driver_y)) / $dbu}]
    set repeaters [expr {max(int(ceil($length / 50.0)) - 1, 0)}]
    set loads $group_inputs
    for {set k $repeaters} {$k >= 1} {incr k -1} {
        set fraction [expr {double($k) / ($repeaters + 1)}]
        set x [expr {($driver_x + $fraction * ($middle_x - $driver_x)) / $dbu}]
        set y [expr {($driver_y + $fraction * ($middle_y - $driver_y)) / $dbu}]
        set repeater [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
            -buffer_name ${name}_repeater -net_name $name]
        set loads [list [sta::find_pin [get_full_name $repeater]/A]]
    }
    puts [format "%s: %d pins in %d groups, %.0f um from the slices' copy, %d repeaters" $name [llength $pins] \
        $groups $length $repeaters]
}

# Placement of the new cells, in the regions where they stand
set locked [lock_unchanged $start]
adopt_zone_cells
detailed_placement
unlock $locked
check_placement -verbose
report_cell_changes $start "placed"

# Changed nets
foreach net [concat $joined_nets $port_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_changed_nets M2 M7

# Repair of the changed paths
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "after the change, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set eco_ends [get_pins -hierarchical {u_batch_ctrl.*/D u_front.*/D u_reg_bridge.*/D}]
report_checks -path_delay max -to $eco_ends -format end -group_path_count 10
report_checks -path_delay min -to $eco_ends -format end -group_path_count 10
before_setup_repair
before_route_repair
repair_changed_paths $start M2 M7 {adopt_zone_cells; detailed_placement}

# Fill and checks
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
check_frozen_parts $start_frozen
check_scan_chains "final"

# The specification allows 150 cells added or moved at the top.
check_eco_limit $start 150

save_stage eco
