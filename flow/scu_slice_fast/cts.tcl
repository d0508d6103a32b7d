# scu_slice, 1.20 GHz grade: clock tree with a buffer in front of each SRAM clock pin, then repair
source flow/scu_slice/setup.tcl
read_corners $vts {SS FF}
load_stage placed
clock_wire_rc

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well apart from the flops, so
# their clock pins leave the net here and join a leaf of the register tree once it stands.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}

# Tree
# Built without looking at the data paths: left to spend skew on timing, the builder clocked the
# replay reader's output registers 55 ps after the mean of the port registers, which sign-off
# holds within 45 ps.
clock_tree_synthesis -max_skew 20 -apply_ndr half -no_timing
set_propagated_clock [all_clocks]

# SRAM clock pins on the nearest leaf, each behind a buffer of its own
# Each SRAM's clock pin (25 fF) and its wire of about 45 um hung straight on the net in front of a
# leaf buffer made that net's driver 18 ps slower, and the flops on the leaves behind it 35 ps
# later than the rest, which the lanes' multiply paths paid in full at 833 ps. A buffer of its own
# on that net, beside the leaf buffer, keeps the SRAM one buffer from the trunk, like the flops, and
# shows the trunk one small input.
set ungated [list [[$block findBTerm geo_clk] getNet]]
set leaves {}
for {set i 0} {$i < [llength $ungated]} {incr i} {
    set flops 0
    foreach iterm [[lindex $ungated $i] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend ungated [[$inst findITerm Y] getNet]
        }
    }
    if {$flops} { lappend leaves [lindex $ungated $i] }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set count 0
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$buffer findITerm A] getNet]
            set best_location [list $x $y]
        }
    }
    if {$best eq ""} { stop_flow "no leaf buffer found for [[$pin getInst] getName]" }
    set sram_buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$count"]
    set sram_net [odb::dbNet_create $block "clknet_sram_$count"]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect $best
    [$sram_buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $sram_buffer setLocation {*}$best_location
    $sram_buffer setPlacementStatus PLACED
    puts [format "clock of %s on %s through %s, %.1f um from its leaf buffer" [[$pin getInst] getName] [$best getName] \
        [$sram_buffer getName] [expr {$best_distance / 1000.0}]]
    incr count
}
detailed_placement

# Constraints behind the tree
set ::clock_tree_built 1
read_block_sdc
set_propagated_clock [all_clocks]
clock_wire_rc
keep_eco_margin
estimate_parasitics -placement
report_clock_skew -digits 1


# Setup and hold repair
# Hold gets 5 ps on top of its uncertainty for the change from estimated to extracted wires.
puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The repair may trade more area for the last picoseconds, as on global routes, since the first
# grade run stopped here 56 ps short with 140% of the cell area still free.
source $::env(PNR_HOOKS)
before_route_setup_repair
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
check_macros {R0 MY}

# Clock tree timing, SS and FF
estimate_parasitics -placement
check_constraints
source flow/common/report.tcl
report_stage cts
save_stage cts
