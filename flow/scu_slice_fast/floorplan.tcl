# scu_slice, 1.20 GHz grade: floorplan as the slice's, in revision B's outline
source flow/scu_slice/setup.tcl
read_platform $vts
read_verilog $::env(NETLIST)
link_design $design
read_block_sdc

# Scan flops
# Swapped before the die is sized, so the starting utilization counts their larger area.
swap_scan_flops scan_en

# Die
# The grade keeps revision B's outline, 2,042 sites by 350 rows (110.268 x 94.500 um), so that it
# drops into the same top floorplan. The start utilization is reported against it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.054
set row_height 0.270
set sites 2042
set rows 350
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "core %.3f x %.3f um for %.0f um2 of cells and macros, %.1f%% of it" $width $height $cell_area \
    [expr {100.0 * $cell_area / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs
# Both stand against the north edge, bank 0 to the west mirrored (MY) and bank 1 to the east upright,
# so their M4 pins face the middle. Each is flush with its side of the core, since a row sliver beside a macro
# gets no tap, and its y origin is a multiple of 2.16 um, which puts the pins on M4 tracks.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
if {[llength $srams] != 2} { stop_flow "expected two SRAMs, found [llength $srams]" }
set sram_width 16.72
set sram_height 42.0
set sram_y [expr {floor(($height - $sram_height) / 2.16) * 2.16}]
place_macro -macro_name [lindex $srams 0] -location "0 $sram_y" -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location "[expr {$width - $sram_width}] $sram_y" -orientation R0 -exact

# Keep-outs
# Each SRAM carries a 1.08 um halo, and tapcell cuts the rows to it. In front of the pins a band
# of 6.48 um is kept free of logic by a soft blockage, which the later repair steps may still fill,
# so the hold buffers of the SRAM inputs find room beside the pins. The legalizer rejects fixed cells
# under a hard or partial blockage, so the taps and row ends there allow only a soft one.
set halo 1.08
set hold_band 6.48
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $srams {
    set inst [[ord::get_db_block] findInst $name]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] / double($dbu) + $halo}]
        create_blockage -region "$x0 $y0 [expr {$x0 + $hold_band}] $y1" -soft
    } else {
        set x1 [expr {[$box xMin] / double($dbu) - $halo}]
        create_blockage -region "[expr {$x1 - $hold_band}] $y0 $x1 $y1" -soft
    }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Power grid
source flow/scu_slice/pdn.tcl
check_supplies

# Pins
source flow/scu_slice/pins.tcl

check_macros {R0 MY}
save_stage floorplan
