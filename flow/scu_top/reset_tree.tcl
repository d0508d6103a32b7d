# scu_top geo_rst_n trunks to the midpoint and east regions

# The synchronous reset enters at the west edge with 410 ps of its cycle gone and reaches gates in
# every zone. Left to slew repair it becomes one chain that passes the west loads on its way east,
# so each net of the reset's inverter tree gets its own buffer for the loads of the midpoint and
# east regions, placed among them, and repair then only has to drive the straight trunk.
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
        if {$region ni {zone_east spine_midpoint}} continue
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
if {!$trunks} { stop_flow "geo_rst_n reaches no load in the midpoint or east region" }
