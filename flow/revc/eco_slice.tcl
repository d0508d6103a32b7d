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

# Every gate that reads both lanes' valid bits reads the old beat. On the flops' QN the bits are
# AND-ed in the load terms, AND-ORs with the load bit's QN. Behind the lanes' inverters they are
# OR-ed in the beat pipeline's OR gate and in the load term of lane 0's datapath, an OR-AND with
# the load bit.
proc pin_pairs {nets} {
    set pairs [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            dict lappend pairs [$iterm getInst] $iterm
        }
    }
    dict filter $pairs script {inst iterms} { expr {[llength $iterms] == 2} }
}
set inverted_valid {}
foreach net $qn_valid {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [pin_net [$iterm getInst] Y]
        }
    }
    if {[llength $found] != 1} { stop_flow "[$net getName] has [llength $found] inverters" }
    lappend inverted_valid [lindex $found 0]
}
set no_beat_pins {}
dict for {inst iterms} [pin_pairs $qn_valid] {
    if {$inst in $valid_flops} continue
    set pins [lsort [lmap iterm $iterms { [$iterm getMTerm] getName }]]
    if {![string match AO21* [[$inst getMaster] getName]] || $pins ne {A1 A2} || [[pin_net $inst B] getName] ne [$qn_load getName]} {
        stop_flow "[$inst getName] reads both valid bits' QN on $pins, which is no load term"
    }
    lappend no_beat_pins {*}$iterms
}
set beat_pins {}
dict for {inst iterms} [pin_pairs $inverted_valid] {
    set master [[$inst getMaster] getName]
    set pins [lsort [lmap iterm $iterms { [$iterm getMTerm] getName }]]
    if {[string match OR2* $master] && [[pin_net $inst Y] getName] eq [$valid_or getName]} continue
    if {![string match OA21* $master] || $pins ne {A1 A2}} {
        stop_flow "[$inst getName] reads both valid bits on $pins, which is no OR of them"
    }
    lappend beat_pins {*}$iterms
}
if {![llength $no_beat_pins]} { stop_flow "no load term on the valid bits' QN" }
puts "old beat read by [llength $no_beat_pins] pins on QN, [llength $beat_pins] pins behind the inverters and [$valid_or getName]"

# Spares
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(nand2|nor2|inv)_[0-9]+$} [$inst getName] -> kind]} { dict lappend free_spares $kind $inst }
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

# The beat: OR of the tag terms and the valid bits' OR, two inputs a level. The tag flops have only
# QN, so the first level is NAND.
set qn_tags [lmap flop $tag_flops { pin_net $flop QN }]
set level {}
foreach {first second} $qn_tags {
    lappend level [wire_spare nand2 [list $first $second] revc_tag_any[llength $level]]
}
lappend level $valid_or
set low {}
foreach {first second} $level {
    lappend low [wire_spare nor2 [list $first $second] revc_beat_none[llength $low]]
}
set high {}
foreach {first second} $low {
    lappend high [wire_spare nand2 [list $first $second] revc_beat_any[llength $high]]
}
set no_beat [wire_spare nor2 $high revc_no_beat]
set beat [wire_spare inv [list $no_beat] revc_beat]

# The load: the load bit alone. Where the old beat entered a load term, the term takes a constant:
# low for the AND of the valid bits' QN, high for their OR, from a spare inverter whose input stays
# on its own tie net.
set load_pins [concat $no_beat_pins $beat_pins]
foreach iterm [$valid_or getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $beat_gate && [$iterm getInst] ni $used} { lappend load_pins $iterm }
}
set high_spare [take_spare inv [lmap iterm $load_pins { location $iterm }]]
set tie_low [pin_net $high_spare A]
set tie_high [odb::dbNet_create $block revc_load_only]
[$high_spare findITerm Y] connect $tie_high
foreach iterm $no_beat_pins { move_pin $iterm $tie_low }
foreach iterm [lrange $load_pins [llength $no_beat_pins] end] { move_pin $iterm $tie_high }
foreach iterm [$valid_or getITerms] {
    if {[$iterm getInst] eq $beat_gate} { move_pin $iterm $beat }
}
puts "load terms held: [llength $no_beat_pins] low, [expr {[llength $load_pins] - [llength $no_beat_pins]}] high"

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
report_checks -path_delay max -to [get_pins [$beat_flop getName]/D] -format end -digits 1
report_checks -path_delay max -through [get_pins [[[lindex $no_beat_pins 0] getInst] getName]/Y] -format end -digits 1
report_checks -path_delay min -to [get_pins [$beat_flop getName]/D] -format end -digits 1
save_stage eco
