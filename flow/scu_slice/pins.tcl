# scu_slice pins: every signal on M5 along the south edge, in the spine's bus order
source flow/common/pins.tcl

# Bus order, west to east
set ordered [ports_in_order {
    bx_valid bx_first bx_last bx_load bx_keep bx_bank bx_beat bx_box ps_pass
    cf_sel cf_we cf_re cf_addr cf_wdata cf_rdata
    rp_start rp_bank rp_last_word rp_go rp_valid rp_idx rp_done rp_lastrd
    scan_en scan_in scan_out
}]

# Clock and reset go to the middle of the edge, where the top's trunk and reset pipeline meet the slice.
set ordered [linsert $ordered [expr {[llength $ordered] / 2}] geo_clk geo_rst_n]
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $ordered] != $signal_ports} {
    stop_flow "pin order holds [llength $ordered] of $signal_ports signal ports"
}

set width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
spread_pins $ordered south M5 0.25 [expr {$width - 0.25}]
