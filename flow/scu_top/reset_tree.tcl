# scu_top reset trunks to the west and east regions

# The top's registered reset leaves the die's middle and reaches gates in every zone. Left to slew
# repair it becomes one chain that passes one zone's loads on its way to the other, so each net of
# its inverter tree gets its own buffer for the loads of the west and east regions, placed among
# them, and repair then only has to drive the straight trunks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set trunks 0
foreach net [reset_cone] {
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL"} continue
        set region [$group getName]
        if {$region ni {zone_west zone_east}} continue
        dict lappend loads $region $iterm
    }
    dict for {region iterms} $loads {
        set x 0
        set y 0
        set pins {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set location [list [expr {$x / double([llength $iterms]) / $dbu}] [expr {$y / double([llength $iterms]) / $dbu}]]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
            -location $location -buffer_name reset_trunk -net_name reset_trunk]
        [$block findGroup $region] addInst [$block findInst [get_full_name $buffer]]
        incr trunks
        puts [format "reset trunk to %s: %d loads at (%.1f, %.1f) um" $region [llength $iterms] {*}$location]
    }
}
if {!$trunks} { stop_flow "the top reset reaches no load in the west or east region" }
