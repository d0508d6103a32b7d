# Revision C on the base's routed slice: the empty-beat terms from spare cells, in metal only
source flow/scu_slice/setup.tcl
read_corners $vts {SS FF}
set ::clock_tree_built 1
read_db $::env(START_DB)
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stop_flow "no cell $name in the base" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop_flow "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    if {[llength [$net getBTerms]]} { return {} }
    stop_flow "net [$net getName] has no driver"
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
}

# The first cell behind NET that is not a buffer or an inverter, and the inversions on the way
proc behind_buffers {net} {
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list {} $inversions] }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list $inst $inversions] }
        if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
        set net [pin_net $inst A]
    }
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Points of the base
# The slice's input register holds the lanes' valid bits, the load bit and the tag, whose bit 15 is
# the first tag and bits 12 to 0 the beat index. The flops have only QN.
set valid_flops [lmap lane {0 1} { find_inst "valid_s0\[$lane\]\$_SDFF_PP0_" }]
set qn_valid [lmap flop $valid_flops { pin_net $flop QN }]
set qn_load [pin_net [find_inst {load_s0$_SDFF_PP0_}] QN]
set tag_flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 15} { find_inst "tag_s0\[$bit\]\$_DFF_P_" }]
set beat_flop [find_inst {beat_s1$_SDFF_PP0_}]
set beat_gate [[driver_of [pin_net $beat_flop D]] getInst]

# A register's data net ahead of the hold buffers that repair put in front of it
proc data_source {flop} {
    set net [pin_net $flop D]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [pin_net $inst A]
    }
}

# The beat pipeline's old term: the input of beat_s1's data gate that is the OR of the two valid
# bits, read through their inverters. The gate's other input is the synchronous reset, active low.
set valid_or {}
set reset_low {}
foreach iterm [$beat_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [behind_buffers [$iterm getNet]] source inversions
    if {$source ne "" && [string match OR2* [[$source getMaster] getName]] && $inversions == 0} {
        set inputs [lmap pin {A B} { behind_buffers [pin_net $source $pin] }]
        if {"" ni [lmap input $inputs { lindex $input 0 }]
            && [lsort [lmap input $inputs { lindex $input 0 }]] eq [lsort $valid_flops]
            && [lmap input $inputs { lindex $input 1 }] eq {1 1}} {
            set valid_or [$iterm getNet]
            continue
        }
    }
    set reset_low [$iterm getNet]
}
if {$valid_or eq "" || $reset_low eq ""} { stop_flow "beat_s1's data gate is not the valid bits' OR and the reset" }
puts "beat term [$valid_or getName], reset [$reset_low getName]"

# The load terms: AND-ORs of the two valid bits' and the load bit's QN, inverted load terms that
# every use of the load bit hangs on
set load_gates {}
foreach iterm [[lindex $qn_valid 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match AO21* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A1"} continue
    if {[[pin_net $inst A2] getName] eq [[lindex $qn_valid 1] getName] && [[pin_net $inst B] getName] eq [$qn_load getName]} {
        lappend load_gates $inst
    }
}
if {![llength $load_gates]} { stop_flow "no load term on the valid bits' QN" }
puts "load terms: [lmap inst $load_gates { $inst getName }]"
foreach iterm [[lindex $qn_valid 0] getITerms] {
    set inst [$iterm getInst]
    if {$inst in $load_gates || $inst in $valid_flops || [[$iterm getMTerm] getName] eq "SI"} continue
    if {[string match INV* [[$inst getMaster] getName]]} continue
    stop_flow "valid bit 0 reaches [$inst getName], which is neither a load term nor its inverter"
}

# Spares
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(nand2|nor2|inv|oa21|flop_input)_[0-9]+$} [$inst getName] -> kind]} { dict lappend free_spares $kind $inst }
}
set used {}

# The free spare of KIND nearest to the mean of POINTS
proc take_spare {kind points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set best {}
    set best_distance inf
    if {![dict exists $::free_spares $kind]} { stop_flow "no $kind spare in the base" }
    foreach inst [dict get $::free_spares $kind] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { stop_flow "no free $kind spare" }
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
    lappend ::used $best
    puts [format "spare %s for %s, %.1f um from its inputs" [$best getName] $kind [expr {$best_distance / 1000.0}]]
    return $best
}

# Wires of every net whose pins change are taken up and routed again.
set touched {}
proc touch {net} {
    if {[$net getName] ni $::touched} { lappend ::touched [$net getName] }
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

global_route -start_incremental

# A spare gate on the input nets, driving a new net
proc wire_spare {kind inputs name} {
    set points [lmap net $inputs { location [driver_of $net] }]
    set spare [take_spare $kind $points]
    set output [odb::dbNet_create $::block $name]
    set index 0
    foreach iterm [$spare getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
            continue
        }
        move_pin $iterm [lindex $inputs $index]
        incr index
    }
    if {$index != [llength $inputs]} { stop_flow "[$spare getName] has $index inputs for [llength $inputs] nets" }
    return $output
}

# The beat register's data: the OR of the valid bits' data and the tag's data, whose part is held
# low in reset as the valid bits' data already is
set tag_data [lmap flop $tag_flops { data_source $flop }]
set level {}
foreach {first second} $tag_data {
    lappend level [wire_spare nor2 [list $first $second] revc_tag_none[llength $level]]
}
set any {}
foreach {first second} [lrange $level 0 5] {
    lappend any [wire_spare nand2 [list $first $second] revc_tag_any[llength $any]]
}
lappend any [wire_spare inv [list [lindex $level 6]] revc_tag_any3]
set held {}
foreach {first second} $any {
    lappend held [wire_spare oa21 [list $first $second $reset_low] revc_tag_held[llength $held]]
}
set no_tag [wire_spare nor2 $held revc_no_tag]
set no_lane [wire_spare nor2 [lmap flop $valid_flops { data_source $flop }] revc_no_lane]
set beat_data [wire_spare nand2 [list $no_tag $no_lane] revc_beat_data]

# The beat register: a spare flop of the input register's group joins the leaf of the valid bit
# nearest to it, takes that bit's scan enable, and follows it in its scan chain.
set beat_register [take_spare flop_input [lmap flop $valid_flops { location [$flop findITerm CLK] }]]
lassign [$beat_register getLocation] register_x register_y
set nearest {}
set nearest_distance inf
foreach flop $valid_flops {
    set leaf [[driver_of [pin_net $flop CLK]] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $register_x) + abs($leaf_y - $register_y)}]
    if {$distance < $nearest_distance} {
        set nearest $flop
        set nearest_distance $distance
    }
}
set chain_net [pin_net $nearest QN]
set successor {}
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend successor $iterm }
}
if {[llength $successor] != 1} { stop_flow "[$nearest getName] has [llength $successor] scan successors" }
set no_beat [odb::dbNet_create $block revc_no_beat]
foreach {pin net} [list CLK [pin_net $nearest CLK] SE [pin_net $nearest SE] SI $chain_net D $beat_data] {
    move_pin [$beat_register findITerm $pin] $net
}
[$beat_register findITerm QN] connect $no_beat
move_pin [lindex $successor 0] $no_beat
puts "beat register [$beat_register getName] on leaf [[pin_net $nearest CLK] getName] after [$nearest getName]"

# The new beat in place of the valid bits' OR
set beat [wire_spare inv [list $no_beat] revc_beat]
foreach iterm [$valid_or getITerms] {
    if {[$iterm isInputSignal]} { move_pin $iterm $beat }
}
foreach gate $load_gates {
    foreach pin {A1 A2} { move_pin [$gate findITerm $pin] $no_beat }
}

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Detailed route of the changed nets
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "router markers: $markers"
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
if {$markers} { stop_flow "$markers router markers left" }

# Metal only: every cell of the base as and where it was
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { stop_flow "cells before $cells_before, after $cells_after" }
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} { stop_flow "new cell $name" }
    if {[dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        puts "changed: $name"
        incr changed
    }
}
if {$changed} { stop_flow "$changed cells moved, turned or resized" }
check_placement -verbose

set counts [dict create]
foreach inst $used { dict incr counts [[$inst getMaster] getName] }
puts "cells added 0, moved 0, removed 0"
dict for {master count} $counts { puts "spares used: $master $count" }
set spares [lsearch -all -inline -not -glob [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*] spare_tie_*]
puts "spares used: [llength $used] of [llength $spares]"
puts "nets rerouted: [llength $touched]"

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "after the ECO, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_pins [$beat_register getName]/D] -format end -digits 1
report_checks -path_delay max -through [get_pins [[lindex $load_gates 0] getName]/Y] -format end -digits 1
report_checks -path_delay min -to [get_pins [$beat_register getName]/D] -format end -digits 1
save_stage eco
