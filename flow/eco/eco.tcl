# Functional ECO on a routed database: the target netlist, new flops, and the count of changes

# Gate-level Verilog as synthesis writes it: one instance a statement, pins by name, and braces
# only on the pins of blocks.
# Returns a dict of instance name to {master {pin net ..}}, with bus pins split into bits.
proc read_gate_netlist {path} {
    set in [open $path]
    set text [read $in]
    close $in
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set instances [dict create]
    set header_done 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {!$header_done} {
            if {[string match "module *" $statement]} { set header_done 1 }
            continue
        }
        if {$statement eq "" || [regexp {^(input|output|inout|wire|endmodule)\M} $statement]} continue
        if {![regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master name connections]} {
            stop_flow "netlist statement not read: [string range $statement 0 80]"
        }
        set name [string trimleft $name "\\"]
        set pins {}
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
            if {[regexp {^\{(.*)\}$} $net -> bits]} {
                set bits [lmap bit [split $bits ","] { string trim $bit }]
                set width [llength $bits]
                foreach bit $bits {
                    incr width -1
                    lappend pins "$pin\[$width\]" $bit
                }
            } else {
                lappend pins $pin $net
            }
        }
        dict set instances $name [list $master $pins]
    }
    return $instances
}

# Flops, clock gates and blocks end a cone.
proc is_register_master {master} {
    if {[regexp {^(DFF|SDF|ICG)} [$master getName]]} { return 1 }
    return [$master isBlock]
}

# Changed points of the new netlist against the old one, one a line: changed, new or removed and a
# register, or port and an output port
proc read_eco_points {path} {
    set points {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2 || [lindex $line 0] ni {changed new removed port}} {
            stop_flow "ECO point not read: $line"
        }
        lappend points $line
    }
    close $in
    return $points
}

# Cone grafting
# A net of the new netlist is found in the database at a register, block or port of the same
# name, or else built from the gates that the new netlist gives it.
namespace eval graft {
    variable netlist
    variable drivers
    variable nets
    variable count 0
}

proc graft::setup {new_netlist} {
    variable netlist $new_netlist
    variable drivers [dict create]
    variable nets [dict create]
    set db [ord::get_db]
    dict for {name entry} $netlist {
        lassign $entry master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { stop_flow "no master $master_name for $name" }
        foreach {pin net} $pins {
            set mterm [$master findMTerm $pin]
            if {$mterm eq "NULL"} { stop_flow "no pin $pin on $master_name" }
            if {[$mterm getIoType] eq "OUTPUT"} { dict set drivers $net [list $name $pin] }
        }
    }
}

proc graft::new_net {} {
    variable count
    return [odb::dbNet_create [ord::get_db_block] "eco_graft_net_[incr count]"]
}

proc graft::database_net {net_name} {
    variable netlist
    variable drivers
    variable nets
    variable count
    if {[dict exists $nets $net_name]} { return [dict get $nets $net_name] }
    set block [ord::get_db_block]
    set db [ord::get_db]

    # An input port is taken behind its port buffer, which every input has, since sign-off wants a
    # buffer between each port and its logic.
    if {![dict exists $drivers $net_name]} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} { stop_flow "net $net_name has no driver and names no port" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        dict set nets $net_name $net
        return $net
    }

    lassign [dict get $drivers $net_name] name pin
    lassign [dict get $netlist $name] master_name pins
    set master [$db findMaster $master_name]
    if {[is_register_master $master]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { stop_flow "register $name is not in the database" }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            $iterm connect $net
        }
        dict set nets $net_name $net
        return $net
    }

    # A gate of the new netlist, with every output's net recorded before its inputs are followed
    set inst [odb::dbInst_create $block $master "eco_graft_[incr count]"]
    foreach {inst_pin inst_net} $pins {
        if {[[$master findMTerm $inst_pin] getIoType] ne "OUTPUT"} continue
        set net [new_net]
        [$inst findITerm $inst_pin] connect $net
        dict set nets $inst_net $net
    }
    foreach {inst_pin inst_net} $pins {
        if {[[$master findMTerm $inst_pin] getIoType] eq "OUTPUT"} continue
        [$inst findITerm $inst_pin] connect [database_net $inst_net]
    }
    return [dict get $nets $net_name]
}

# Buffers between a pin and the gate that drives it stay, so hold and repair buffers in front of a
# register keep their place. The cone's net then takes over the driven net.
proc graft::attach {iterm net} {
    set target [$iterm getNet]
    if {$target eq $net} return
    if {$target eq "NULL"} {
        $iterm connect $net
        return
    }
    # A net that also feeds other pins is shared with logic that the cone does not replace (one
    # repair buffer fed two registers of different cones on run 14's top), so the pin leaves it.
    set shared 0
    while 1 {
        set driver ""
        set sinks 0
        foreach term [$target getITerms] {
            if {[$term isOutputSignal]} { set driver $term } else { incr sinks }
        }
        if {$sinks > 1} { set shared 1; break }
        if {$driver eq "" || [llength [$target getBTerms]]} break
        set cell [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB)} [$cell getName]]} break
        set target [[[$driver getInst] findITerm A] getNet]
    }
    if {$shared || [llength [$target getBTerms]] || [llength [$net getBTerms]]} {
        $iterm disconnect
        $iterm connect $net
        return
    }
    foreach term [$target getITerms] {
        if {[$term isOutputSignal]} { $term disconnect }
    }
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $target
    }
    odb::dbNet_destroy $net
    variable nets
    dict for {name known} $nets {
        if {$known eq $net} { dict set nets $name $target }
    }
}

# A flop of the new netlist becomes the flow's scan flop: SDFH of the same drive and Vt
proc graft::scan_master {master_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        stop_flow "new register of kind $master_name has no scan twin"
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Builds the new netlist's logic in front of each changed point. Returns the new registers.
proc graft_changes {new_netlist points scan_enable} {
    graft::setup $new_netlist
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    # New registers first, so that cones may end at them
    set added {}
    foreach point $points {
        lassign $point kind name
        if {$kind ne "new"} continue
        if {![dict exists $new_netlist $name]} { stop_flow "new register $name is not in the new netlist" }
        set master [graft::scan_master [lindex [dict get $new_netlist $name] 0]]
        set inst [odb::dbInst_create $block $master $name]
        [$inst findITerm SE] connect $enable_net
        lappend added $inst
    }

    # Registers that the new netlist lacks leave their chain first
    foreach point $points {
        lassign $point kind name
        if {$kind ne "removed"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { stop_flow "removed register $name is not in the database" }
        close_chain_gap $inst
        odb::dbInst_destroy $inst
    }

    foreach point $points {
        lassign $point kind name
        if {$kind in {changed new}} {
            if {![dict exists $new_netlist $name]} { stop_flow "register $name is not in the new netlist" }
            lassign [dict get $new_netlist $name] master_name pins
            set inst [$block findInst $name]
            foreach {pin net_name} $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { stop_flow "$name has no pin $pin" }
                if {[$iterm isOutputSignal] || $pin in {CLK SE SI}} continue
                graft::attach $iterm [graft::database_net $net_name]
            }
            if {$kind eq "new"} {
                set clock_net [dict get $pins CLK]
                [$inst findITerm CLK] connect [graft::database_net $clock_net]
            }
        } elseif {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { stop_flow "port $name is not in the database" }
            set driver ""
            foreach term [[$bterm getNet] getITerms] {
                if {[$term isOutputSignal]} { set driver $term }
            }
            set source [graft::database_net $name]
            if {$driver eq ""} { stop_flow "port $name has no driver" }
            # The port's output buffer stays and takes the new logic.
            graft::attach [[$driver getInst] findITerm A] $source
        }
    }
    return $added
}

# A flop taken out of a chain: the flop after it takes the one before it
proc close_chain_gap {inst} {
    set source [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    set next [scan_loads $output]
    if {[llength $next] != 1} { stop_flow "[$inst getName] feeds [llength $next] scan inputs" }
    set term [lindex $next 0]
    $term disconnect
    $term connect $source
}

# Scan inputs and scan outputs reached from a net through buffers and the inverter pairs of repair
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend found $term
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Change counts against the start database
proc record_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Returns a dict of added, removed, resized and moved cells, fill left out
proc cell_changes {start} {
    set changes [dict create added {} removed {} resized {} moved {}]
    set now [record_cells]
    dict for {name entry} $now {
        if {![dict exists $start $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $start $name] master location orient
        if {$master ne [lindex $entry 0]} { dict lappend changes resized $name }
        if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} { dict lappend changes moved $name }
    }
    dict for {name entry} $start {
        if {![dict exists $now $name]} { dict lappend changes removed $name }
    }
    return $changes
}

proc report_cell_changes {start label} {
    set changes [cell_changes $start]
    puts [format "cells against the start, %s: added %d, removed %d, resized %d, moved %d" $label \
        [llength [dict get $changes added]] [llength [dict get $changes removed]] \
        [llength [dict get $changes resized]] [llength [dict get $changes moved]]]
    return $changes
}

# Unchanged cells are locked while new and resized ones are legalized, so nothing else moves.
proc lock_unchanged {start} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} continue
        if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Clock gate or port at the head of a register's clock, through the tree's buffers and inverters
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        # A spare flop's clock pin is tied off.
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return [$driver getName] }
        set net [$input getNet]
    }
    return ""
}

# A new flop takes the clock leaf, scan enable and chain place of the nearest flop with the same
# clock gate. It enters the chain just ahead of that flop, so the chain's order and count stay.
proc join_new_flops {flops} {
    set by_source [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $flops} continue
        dict lappend by_source [clock_source $inst] $inst
    }
    set touched {}
    foreach flop $flops {
        set source [clock_source $flop]
        if {![dict exists $by_source $source]} { stop_flow "no flop shares the clock of [$flop getName] ($source)" }
        lassign [$flop getLocation] x y
        set best ""
        foreach other [dict get $by_source $source] {
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        foreach pin {CLK SE} {
            set net [[$best findITerm $pin] getNet]
            set iterm [$flop findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched $net
        }
        set scan_in [$best findITerm SI]
        set previous [$scan_in getNet]
        set own [connect_output [$flop findITerm QN] [ord::get_db_block]]
        [$flop findITerm SI] connect $previous
        $scan_in disconnect
        $scan_in connect $own
        lappend touched $previous $own
        puts [format "new flop %s: clock leaf %s of %s, chain ahead of %s, %.1f um apart" [$flop getName] \
            [[[$best findITerm CLK] getNet] getName] $source [$best getName] \
            [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    }
    return [lsort -unique $touched]
}

# Scan chains from their input ports, through flops and the scan pins of blocks
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        set flops 0
        set blocks 0
        set end ""
        set seen [dict create]
        while {$end eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads"
                break
            }
            set load [lindex $loads 0]
            if {[string match *BTerm* $load]} {
                set end [$load getName]
                break
            }
            set inst [$load getInst]
            if {[dict exists $seen [$inst getName]]} {
                set end "loop at [$inst getName]"
                break
            }
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isBlock]} {
                incr blocks
                regsub {^scan_in} [[$load getMTerm] getName] scan_out out_pin
                set net [[$inst findITerm $out_pin] getNet]
            } else {
                incr flops
                set net [[$inst findITerm QN] getNet]
            }
            if {$net eq "NULL"} {
                set end "open at [$inst getName]"
            }
        }
        lappend chains [list $index $flops $blocks $end]
    }
    return [lsort -integer -index 0 $chains]
}

# Every chain from its own scan_in to its own scan_out, and every scan flop on one
proc check_scan_chains {label} {
    set total 0
    set faults 0
    foreach chain [trace_scan_chains] {
        lassign $chain index flops blocks end
        puts "$label chain $index: $flops flops, $blocks blocks, ends at $end"
        incr total $flops
        if {$end ne "scan_out\[$index\]"} { incr faults }
    }
    # Spare flops stand on no chain until a fix wires one in.
    set scan_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    puts "$label: $total of $scan_flops scan flops on chains"
    if {$faults || $total != $scan_flops} { stop_flow "scan chains broken $label" }
}

# Macros with their places, clock tree cells (the drivers of clock nets) with theirs, and the
# power grid's shapes
proc frozen_parts {} {
    set parts [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set parts "macro [$inst getName]" [$inst getLocation]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set inst [$term getInst]
                dict set parts "clock cell [$inst getName]" [list [[$inst getMaster] getName] [$inst getLocation]]
            }
        }
        if {[$net isSpecial]} {
            set shapes {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set layer via
                    } else {
                        set layer [[$box getTechLayer] getName]
                    }
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set parts "grid [$net getName]" [lsort $shapes]
        }
    }
    return $parts
}

# Clock tree cells are held while the netlist changes and dead logic is swept, so a leaf whose
# flops all go keeps its buffers, which then drive nothing.
proc hold_clock_tree {hold} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend names [[$term getInst] getName] }
        }
    }
    if {$hold} {
        set_dont_touch [get_cells $names]
    } else {
        unset_dont_touch [get_cells $names]
    }
    return [llength $names]
}

# Macros, clock tree and power grid as the start had them
proc check_frozen_parts {start_parts} {
    set now [frozen_parts]
    set faults 0
    dict for {name entry} $start_parts {
        if {![dict exists $now $name]} {
            puts "$name is gone"
            incr faults
        } elseif {[dict get $now $name] ne $entry} {
            puts "$name changed"
            incr faults
        }
    }
    dict for {name entry} $now {
        if {![dict exists $start_parts $name]} {
            puts "$name is new"
            incr faults
        }
    }
    if {$faults} { stop_flow "$faults macros, clock tree cells or grid nets changed" }
    set counts [dict create]
    dict for {name entry} $now { dict incr counts [lindex $name 0] }
    puts "as at the start: [dict get $counts macro] macros, [dict get $counts clock] clock tree cells, [dict get $counts grid] grid nets"
}

# Cells added and moved against the limit of the specification
proc check_eco_limit {start limit} {
    set changes [report_cell_changes $start "final"]
    set spent [expr {[llength [dict get $changes added]] + [llength [dict get $changes moved]]}]
    puts "cells added or moved: $spent of $limit"
    if {$spent > $limit} { stop_flow "the ECO adds or moves $spent cells, over the $limit allowed" }
}

# Detailed route of the nets without wires
# On a routed block the router can stop on a pin that it finds no way into, on a net that the change
# did not touch. The nets that its message names lose their wires too, and the route runs once more.
proc route_changed_nets {bottom top} {
    set arguments [list -output_drc $::build_dir/eco_drc.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -droute_end_iter 64 -verbose 1]
    if {[catch {detailed_route {*}$arguments} message]} {
        puts "detailed route stopped: $message"
        set block [ord::get_db_block]
        set cleared 0
        foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $word -> inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {!$cleared} { stop_flow "detailed route stopped and names no net: $message" }
        puts "wires taken off $cleared nets, routing again"
        detailed_route {*}$arguments
    }
    set markers [drt::detailed_route_num_drvs]
    puts "router markers: $markers"
    if {$markers} { stop_flow "$markers router markers left" }
}

# Setup and hold repair where the change left a path late or early, with the repair's new and
# resized cells legalized around locked neighbours and their nets routed again
# A top passes its own legalization, which first gives new cells their regions.
proc repair_changed_paths {start bottom top {legalize detailed_placement}} {
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    if {$setup_before >= 0 && $hold_before >= 0} {
        puts "no repair needed"
        return
    }
    set before [record_cells]
    global_route -start_incremental
    # The tree stays as it is, so the last steps of setup repair, which may change it, are left out.
    repair_timing -setup -setup_margin 5 -skip_last_gasp {*}[eco_setup_repair_options]
    repair_timing -hold -hold_margin 3 {*}[eco_hold_repair_options]
    set locked [lock_unchanged $before]
    uplevel #0 $legalize
    unlock $locked
    global_route -end_incremental
    report_cell_changes $before "by the repair"
    route_changed_nets $bottom $top
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "after the repair, extracted"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
}

# The router may join new gates to an input port's own net, which its buffer already drives, since
# both carry the same signal. They move behind the buffer, as sign-off wants a buffer between each
# port and its logic. Cells of the start stay where they are. Returns the nets whose pins changed.
proc keep_port_buffers {start} {
    set touched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set buffer ""
        set others {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {$buffer eq "" && [string match input* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set buffer $inst
            } elseif {![dict exists $start [$inst getName]]} {
                lappend others $term
            }
        }
        if {$buffer eq "" || ![llength $others]} continue
        set behind [[$buffer findITerm Y] getNet]
        foreach term $others {
            $term disconnect
            $term connect $behind
            puts "[[$term getInst] getName]/[[$term getMTerm] getName] moved behind [$buffer getName] from port [$bterm getName]"
        }
        lappend touched $net $behind
    }
    return $touched
}
