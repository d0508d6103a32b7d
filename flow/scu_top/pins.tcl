# scu_top pins: w_* west, e_* east, AHB-Lite, fab_clk and scan south within the west zone

source flow/common/pins.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]

# West edge on M4: the triangle input, with geo_clk and its reset in the middle
set west [ports_in_order {w_valid w_ready w_tri_en w_last w_pos}]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle geo_clk geo_rst_n]
spread_pins $west west M4 2.0 [expr {$height - 2.0}]

# East edge on M4: visibility, replay and credit return
spread_pins [ports_in_order {e_vis_valid e_vis e_vis_idx e_rep_valid e_rep_idx e_rep_casc e_rep_eob e_rep_credit}] \
    east M4 [expr {$height / 2 - 30.0}] [expr {$height / 2 + 30.0}]

# South edge on M5, inside the west zone: AHB-Lite with fab_clk, then scan
set south [ports_in_order {fab_clk fab_rst_n hsel haddr htrans hwrite hsize hwdata hready hreadyout hrdata hresp
                           scan_en scan_in scan_out}]
spread_pins $south south M5 1.0 [expr {$west_zone - 1.0}]
