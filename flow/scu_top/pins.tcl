# scu_top pins: w_* west, e_* east, AHB-Lite and fab_clk south within the west zone, scan south

source flow/common/pins.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]

# West edge on M4: the triangle input, with geo_clk in the middle
set west [ports_in_order {w_valid w_ready w_tri_en w_last w_pos}]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle geo_clk]
spread_pins $west west M4 2.0 [expr {$height - 2.0}]

# East edge on M4: visibility, replay and credit return
spread_pins [ports_in_order {e_vis_valid e_vis e_vis_idx e_rep_valid e_rep_idx e_rep_casc e_rep_eob e_rep_credit}] \
    east M4 [expr {$height / 2 - 30.0}] [expr {$height / 2 + 30.0}]

# South edge on M5, inside the west zone: AHB-Lite with fab_clk, scan_en and the top's own chains
# but the easternmost (18), whose flops lie towards the east zone.
set south [ports_in_order {fab_clk fab_rst_n hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp scan_en}]
foreach chain {16 17 19} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $south south M5 1.0 [expr {$west_zone - 1.0}]

# South edge east of each column: the ports of the chains that run through that column's slices
# Chain 4j + k enters slice 2j and leaves slice 2j + 1, so its pins sit in the gap beside column j
# (the east zone for the last column, with chain 18) and the functional budget of 410 ps needs no
# wire across the die.
set south_row {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "scu_slice" && [$inst getOrient] eq "MX"} {
        lappend south_row [[$inst getBBox] xMax]
    }
}
set south_row [lsort -integer $south_row]
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double($dbu)}]
for {set column 0} {$column < 4} {incr column} {
    set from [expr {[lindex $south_row $column] / double($dbu) + 1.0}]
    set to [expr {$column < 3 ? $from + 9.0 : $die_width - 2.0}]
    set ports {}
    for {set k 0} {$k < 4} {incr k} {
        set chain [expr {4 * $column + $k}]
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$column == 3} {
        lappend ports {scan_in[18]} {scan_out[18]}
    }
    # geo_rst_n enters at the die's middle, so that its trunks to the west and east zones are
    # each about 270 um; from the west edge the east zone missed by 165 ps after the 410 ps budget.
    if {$column == 1} {
        set ports [linsert $ports 4 geo_rst_n]
    }
    spread_pins $ports south M5 $from $to
}
