# scu_top, 1.20 GHz grade: clock trees as the top's, with the east zone on a branch of its own
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
source flow/scu_top/port_clocks.tcl
source flow/scu_top_fast/east_clock.tcl

# East zone branch
# On the grade's placement the builder reached the east zone's registers 140 ps after the west
# zone's (586 against 725 ps at SS, run 23), beyond what the port levelling can take up. The east
# zone's flops and clock gates leave the main tree, whose leaves that drive nothing any more go with
# them, and join a branch of their own, which the builder balances over the zone alone. Delay buffers in front of its root then bring the zone's port registers to the mean of the
# west zone's.
proc build_east_clock_branch {root_net buffer_cell delay_cell} {
    set block [ord::get_db_block]
    set group [$block findGroup zone_east]
    if {$group eq "NULL"} { stop_flow "no east zone" }
    set pins {}
    foreach inst [$group getInsts] {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        if {$net eq "NULL" || ![string match clknet_* [$net getName]]} continue
        lappend pins $pin
    }
    foreach pin $pins { $pin disconnect }
    set removed 0
    for {set changed 1} {$changed} {} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
    }
    # Tap of the main tree nearest the zone
    # Fed from the root, the branch's trunk was a wire of 500 um, which the fast corner slows less
    # than the cells of the rest of the tree, so at FF the zone came 95 ps after the reference
    # register and the credit input could not hold (run 26). The branch now taps the main tree
    # at its buffer nearest the zone that is early enough for the branch's own levels.
    estimate_parasitics -placement
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set zone_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set zone_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west {}
    foreach name [port_registers] {
        if {[string match u_ahb_slave.* $name] || [[$block findInst $name] getGroup] eq $group} continue
        lappend west $name
    }
    set west_mean [expr {[::tcl::mathop::+ {*}[lmap name $west { clock_arrival $name }]] / double([llength $west])}]
    set tap [$block findNet $root_net]
    set tap_distance 1e12
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_geo_clk [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set arrival [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
        if {$arrival > $west_mean - 250.0} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $zone_x) + abs($y - $zone_y)}]
        if {$distance < $tap_distance} {
            set tap [$output getNet]
            set tap_distance $distance
        }
    }
    set net [odb::dbNet_create $block east_clock]
    $net setSigType CLOCK
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] east_clock_root]
    [$root findITerm A] connect $tap
    [$root findITerm Y] connect $net
    lassign [[$tap getFirstOutput] getAvgXY] found x y
    $root setLocation $x $y
    puts [format "east clock branch taps %s, %.1f um from the zone" [$tap getName] [expr {$tap_distance / 1000.0}]]
    $root setPlacementStatus PLACED
    foreach pin $pins { $pin connect $net }
    # The branch is built from the main tree's RVT buffers: left to pick its cells, the builder took
    # LVT ones, which the fast corner speeds up less (run 32).
    clock_tree_synthesis -clk_nets east_clock -max_skew 20 -apply_ndr half -no_timing \
        -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
        -root_buf BUFx12f_ASAP7_75t_R
    set_propagated_clock [all_clocks]
    # The branch's trunk, from the tap to the zone, gets repeaters as the main tree's long wires do.
    repeat_long_clock_wires *east_clock BUFx12f_ASAP7_75t_R 80

    # The branch's buffers are legalized before the zone is levelled, since legalizing them first
    # took the zone another 40 ps later than the west zone (run 23).
    adopt_zone_cells
    detailed_placement
    estimate_parasitics -placement
    set west {}
    set east {}
    foreach name [port_registers] {
        if {[string match u_ahb_slave.* $name]} continue
        if {[[$block findInst $name] getGroup] eq $group} { lappend east $name } else { lappend west $name }
    }
    set west_mean [expr {[::tcl::mathop::+ {*}[lmap name $west { clock_arrival $name }]] / double([llength $west])}]
    for {set round 0} {$round < 30} {incr round} {
        set east_mean [expr {[::tcl::mathop::+ {*}[lmap name $east { clock_arrival $name }]] / double([llength $east])}]
        if {$west_mean - $east_mean < 8.0} break
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin "[$root getName]/A"]] \
            -buffer_name east_clock_delay -net_name east_clock_early
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "east clock branch: %d sinks, %d main-tree buffers removed, east port registers %.1f ps against west %.1f ps, %d delay buffers" \
        [llength $pins] $removed $east_mean $west_mean $round]
}

# Long wires of the main tree
# The main tree crossed 233 um from its third level, next to the clock pin, to the buffer that
# feeds the east half of the die, on one wire. A wire is no faster at FF than at SS, so that one
# stage came 30 ps later at FF than the west zone's scaling, and with it the east zone's clock
# (run 32). Every main-tree wire between two of its cells longer than the span gets RVT repeaters
# along it, which the fast corner speeds up as it does the rest of the tree.
proc repeat_long_clock_wires {pattern buffer_cell span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(clkbuf_|clock_repeater)} [[$iterm getInst] getName]]} continue
            lassign [$iterm getAvgXY] found x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            if {$distance <= $span_um} continue
            set repeaters [expr {int(ceil($distance / $span_um)) - 1}]
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            for {set i $repeaters} {$i >= 1} {incr i -1} {
                set x [expr {($x0 + ($x1 - $x0) * $i / ($repeaters + 1.0)) / $dbu}]
                set y [expr {($y0 + ($y1 - $y0) * $i / ($repeaters + 1.0)) / $dbu}]
                set repeater [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
                    -buffer_name clock_repeater -net_name clock_repeat]
                set pin [sta::find_pin "[get_full_name $repeater]/A"]
                incr count
            }
            puts [format "clock wire of %.1f um from %s to %s: %d repeaters" $distance [[$driver getInst] getName] \
                [[$iterm getInst] getName] $repeaters]
        }
    }
    puts "clock repeaters on $pattern: $count"
}

read_corners $vts {SS FF}
load_stage placed
clock_wire_rc

# Trees
# Each slice's clock pin is a sink that carries the insertion delay of its timing view (about
# 280 ps at SS), so it must be reached that much earlier than the top's own flops for the slices'
# registers to land level with them. fab_clk gets a small tree of its own for the bridge.
# The tree is built without looking at the data paths. Left to spend skew on timing, it clocked
# the west zone about 80 ps ahead of the east zone, and the port registers on both edges must sit
# within 45 ps of their mean arrival. With the midpoint registers in the column gap and the
# builder's own clusters, one branch reached them by way of the east zone, 140 ps after the west
# zone. Clusters of at most 20 sinks within 40 um and a buffer at least every 60 um brought the
# west zone, the midpoint and the east zone within 5 ps of each other on two placements, where
# clusters limited by their span alone did so on one and missed by 120 ps on the other.
clock_tree_synthesis -max_skew 20 -apply_ndr half -no_timing -sink_clustering_max_diameter 40 \
    -sink_clustering_size 20 -distance_between_buffers 60
repeat_long_clock_wires clknet_*geo_clk BUFx12f_ASAP7_75t_R 80
repair_clock_tree -no_timing -max_skew 20 -rounds 4
set_propagated_clock [all_clocks]
build_east_clock_branch clknet_0_geo_clk BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_R
build_slice_clock_branch $::env(SLICE_VIEWS)/scu_slice_ss.lib clknet_0_geo_clk BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_R

# Constraints behind the tree
set ::clock_tree_built 1
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
estimate_parasitics -placement
level_port_clocks BUFx6f_ASAP7_75t_R 15
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
adopt_zone_cells
detailed_placement
estimate_parasitics -placement

# East zone at both corners
# The branch was levelled with the west zone at SS, where the port levelling needs it. Its delay
# buffers are now set for the deviation at both corners.
set east_group [[ord::get_db_block] findGroup zone_east]
set east_ports {}
set geo_ports {}
foreach name [port_registers] {
    if {[string match u_ahb_slave.* $name]} continue
    lappend geo_ports $name
    if {[[[ord::get_db_block] findInst $name] getGroup] eq $east_group} { lappend east_ports $name }
}
balance_east_clock $east_ports $geo_ports east_clock_root BUFx2_ASAP7_75t_R {estimate_parasitics -placement}
adopt_zone_cells
detailed_placement
estimate_parasitics -placement
report_slice_clocks

# Setup and hold repair
# Hold gets 5 ps on top of its uncertainty for the change from estimated to extracted wires.
puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
source $::env(PNR_HOOKS)
before_setup_repair
repair_timing -setup
repair_timing -hold -hold_margin 5
adopt_zone_cells
detailed_placement
check_placement -verbose
check_macros {R0 MX}

# Clock tree timing, SS and FF
estimate_parasitics -placement
check_constraints
source flow/common/report.tcl
report_stage cts
report_slice_clocks
save_stage cts
