# Scan insertion on the database: flop swap after the floorplan, stitching after placement

# DFFHQN and SDFH both drive QN = !D with SE low, so the swap keeps the function as it is.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set old_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_name -> drive vt]} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    puts "scan flops swapped: $count"
    return $count
}

# Clock port behind a clock pin, traced back through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A chain climbs one half of its area and comes down the other, so both ends face the pin edge.
proc order_chain {flops} {
    set xs [lsort -real [lmap inst $flops { lindex [$inst getLocation] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$x < $middle} { lappend up [list $y $x $inst] } else { lappend down [list $y $x $inst] }
    }
    set order {}
    foreach entry [lsort -real -index 0 $up] { lappend order [lindex $entry 2] }
    foreach entry [lsort -real -decreasing -index 0 $down] { lappend order [lindex $entry 2] }
    return $order
}

# Flops of one band that lie in separate places, such as the top's midpoint registers and its
# east zone, are ordered place by place, so that the chain crosses each gap between them once.
proc split_at_gaps {by_x {gap 40.0}} {
    set limit [expr {$gap * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set clusters {}
    set cluster {}
    set last_x ""
    foreach entry $by_x {
        lassign $entry x inst
        if {$last_x ne "" && $x - $last_x > $limit} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $inst
        set last_x $x
    }
    lappend clusters $cluster
    return $clusters
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port
# unsynchronized: the last flop that is no such stage moves to the end.
proc end_off_synchronizer {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![string match *sync_stage1* [[lindex $chain $i] getName]]} {
            set last [lindex $chain $i]
            return [concat [lreplace $chain $i $i] [list $last]]
        }
    }
    stop_flow "chain holds only synchronizer first stages"
}

proc connect_output {iterm block} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $iterm connect $net
    }
    return $net
}

# Stitch each group of flops into chains and join them to the scan ports
# groups: list of {clock_port first_chain chain_count}; the flops of each clock are split by x into chain_count bands.
proc stitch_scan_chains {groups {report ""}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops [clock_root [$inst findITerm CLK]] $inst
        }
    }
    set lines {}
    foreach group $groups {
        lassign $group clock first count
        if {![dict exists $flops $clock]} { stop_flow "no scan flops on $clock" }
        set by_x [lsort -real -index 0 [lmap inst [dict get $flops $clock] {
            list [lindex [$inst getLocation] 0] $inst
        }]]
        set total [llength $by_x]
        for {set k 0} {$k < $count} {incr k} {
            set from [expr {$k * $total / $count}]
            set to [expr {($k + 1) * $total / $count - 1}]
            set chain {}
            foreach cluster [split_at_gaps [lrange $by_x $from $to]] {
                set chain [concat $chain [order_chain $cluster]]
            }
            set chain [end_off_synchronizer $chain]
            set index [expr {$first + $k}]

            set scan_in [$block findBTerm "scan_in\[$index\]"]
            set in_net [$scan_in getNet]
            if {$in_net eq "NULL"} {
                set in_net [odb::dbNet_create $block "scan_in_$index"]
                $scan_in connect $in_net
            }
            set previous $in_net
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set previous [connect_output [$inst findITerm QN] $block]
            }

            set scan_out [$block findBTerm "scan_out\[$index\]"]
            set tied [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $previous
            if {$tied ne "NULL"} { remove_idle_tie $tied }
            lappend lines "chain $index clock $clock flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
        }
    }
    foreach line $lines { puts $line }
    if {$report ne ""} {
        set out [open $report w]
        puts $out [join $lines \n]
        close $out
    }
}

# The RTL ties scan_out low; a tie cell left with no load goes.
proc remove_idle_tie {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
