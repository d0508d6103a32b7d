# Holds a block's floorplan and placed databases to the plan's floorplan and scan targets
# Environment: BLOCK (scu_slice or scu_top), STAGE (floorplan or placed), DB, and for the top
# SLICE_CHAINS, the slice's chain report, which gives the length of each chain inside a slice

set targets {
    scu_slice {
        utilization {0.44 0.48}
        routing_layers {1 6}
        macro_masters {fakeram_256x64}
        orientations {R0 MY}
        halo_um 1.0
        pin_layer M5
        pin_edges {* south}
        chain_count 4
    }
    scu_top {
        utilization {0.0 1.0}
        routing_layers {1 7}
        macro_masters {scu_slice}
        orientations {R0 MX}
        halo_um 0.0
        pin_layer {M4 M5}
        pin_edges {w_* west geo_clk west e_* east * south}
        chain_count 20
    }
}
set block_name $::env(BLOCK)
set target [dict get $targets $block_name]
set max_chain 1500
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "ok: $message"
}

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc box_area {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set stage $::env(STAGE)

# Starting utilization: cells, taps and macros over the core
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [box_area [$inst getBBox]]}]
    }
    set utilization [expr {$used / [box_area [$block getCoreArea]]}]
    lassign [dict get $target utilization] low high
    if {$utilization < $low || $utilization > $high} {
        fail [format "starting utilization %.3f outside %.2f to %.2f" $utilization $low $high]
    } else {
        pass [format "starting utilization %.3f" $utilization]
    }
}

# Routing layers
set layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
lassign [dict get $target routing_layers] lowest highest
if {[lindex $layers 0] < $lowest || [lindex $layers 1] != $highest} {
    fail "routing layers M[lindex $layers 0] to M[lindex $layers 1], expected up to M$highest"
} else {
    pass "routing layers M[lindex $layers 0] to M[lindex $layers 1]"
}

# Macros: orientation and keep-out
set halo [dict get $target halo_um]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict get $target macro_masters]} { lappend macros $inst }
}
if {![llength $macros]} { fail "no macro of [dict get $target macro_masters]" }
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni [dict get $target orientations]} {
        fail "$name in [$inst getOrient]"
    }
    if {$halo > 0} {
        set box [$inst getBBox]
        set reach [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach
                && [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
                fail "row [$row getName] within $halo um of $name"
                break
            }
        }
        if {[$inst getHalo] eq "NULL"} { fail "$name has no halo" }
    }
}
pass "[llength $macros] macros found"
set bands 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr bands }
}
if {$block_name eq "scu_slice" && $bands < [llength $macros]} {
    fail "$bands soft blockages for the hold buffers, one per SRAM expected"
}

# Pins: edge and layer
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} [dict get $target pin_edges] {
        if {[string match $pattern $name]} { set edge $side; break }
    }
    set placed 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set placed 1
            set layer [[$box getTechLayer] getName]
            set side [expr {
                [$box yMin] <= [$die yMin] ? "south" :
                [$box yMax] >= [$die yMax] ? "north" :
                [$box xMin] <= [$die xMin] ? "west" :
                [$box xMax] >= [$die xMax] ? "east" : "inside"}]
            if {$layer ni [dict get $target pin_layer] || $side ne $edge} {
                if {$misplaced < 10} { fail "pin $name on $layer at the $side edge, expected [dict get $target pin_layer] at $edge" }
                incr misplaced
            }
        }
    }
    if {!$placed} { fail "pin $name has no shape"; incr misplaced }
}
if {!$misplaced} { pass "every signal pin on its edge and layer" } else { fail "$misplaced pins misplaced" }

# Scan chains, traced from scan_in through buffers and hardened slices to scan_out, once they are stitched
set slice_chain {}
if {[info exists ::env(SLICE_CHAINS)]} {
    set in [open $::env(SLICE_CHAINS)]
    while {[gets $in line] >= 0} {
        if {[regexp {^chain (\d+) clock \S+ flops (\d+)} $line -> index flops]} { dict set slice_chain $index $flops }
    }
    close $in
}

proc next_scan_flop {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst] }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                return [list block [list $inst $index]]
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

if {$stage eq "placed"} {
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        incr chains
        set net [$bterm getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set step [next_scan_flop $net]
            if {![llength $step]} break
            lassign $step kind object
            if {$kind eq "port"} { set end $object; break }
            if {$kind eq "block"} {
                lassign $object inst inner
                if {![dict exists $slice_chain $inner]} { fail "no length for chain $inner of [$inst getName]"; break }
                incr length [dict get $slice_chain $inner]
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
                continue
            }
            incr length
            if {$length > 100000} break
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$index\]"} {
            fail "chain $index from scan_in\[$index\] ends after $length flops at '$end'"
        } elseif {$length == 0 || $length > $max_chain} {
            fail "chain $index holds $length flops"
        } else {
            pass "chain $index: $length flops"
        }
    }
    if {$chains != [dict get $target chain_count]} {
        fail "$chains scan chains, expected [dict get $target chain_count]"
    }
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops without scan" }
pass "$scan_flops scan flops"

if {$failures} {
    puts "check_floorplan $block_name $stage: $failures failures"
    exit 1
}
puts "check_floorplan $block_name $stage: pass"
