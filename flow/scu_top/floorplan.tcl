# scu_top floorplan: slices in two rows along the spine corridor, zones at both ends, power mesh and pins
source flow/scu_top/setup.tcl
read_platform $vts
read_slice_views
read_verilog $::env(NETLIST)
link_design $design
read_block_sdc

# Scan flops
swap_scan_flops scan_en

# Die
# From west to east: a 45 um zone for the input register, converters, box former and bridge, four
# columns of two slices, and a 20 um zone for the visibility assembler and replay FIFO. The rows are
# split by the spine corridor. The column gaps widen towards the plan's 2.7:1 outline, and every
# gap, the corridor included, stays within 12 um. The core stops 1.08 um short of the west and east
# edges, so the pins there stay clear of the straps' via stacks.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster scu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set west_zone 45.36
set east_zone 20.0
set edge_margin 1.08
set height [expr {floor((2 * $slice_height + 12.0) / 0.27) * 0.27}]
set gap [expr {(2.7 * $height - $west_zone - $east_zone - 4 * $slice_width) / 3}]
set pitch_x [expr {floor(($slice_width + min(12.0, $gap)) / 0.432) * 0.432}]
set width [expr {ceil(($west_zone + 3 * $pitch_x + $slice_width + $east_zone) / 0.054) * 0.054}]
puts [format "die %.3f x %.3f um (%.2f:1), slice %.3f x %.3f, column gap %.3f, corridor %.3f" \
    $width $height [expr {$width / $height}] $slice_width $slice_height \
    [expr {$pitch_x - $slice_width}] [expr {$height - 2 * $slice_height}]]
initialize_floorplan -die_area "0 0 $width $height" \
    -core_area "$edge_margin 0 [expr {$width - $edge_margin}] $height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slices
# Column j holds slice 2j in the north row (R0) and slice 2j + 1 in the south row, mirrored (MX),
# so both pin edges face the corridor. Slices are taken in the order of their instance names.
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "scu_slice"} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} { stop_flow "expected 8 slices, found [llength $slices]" }
set north_y [expr {$height - $slice_height}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west_zone + $column * $pitch_x}]
    place_macro -macro_name [lindex $slices [expr {2 * $column}]] -location "$x $north_y" -orientation R0 -exact
    place_macro -macro_name [lindex $slices [expr {2 * $column + 1}]] -location "$x 0" -orientation MX -exact
}

# Keep-outs
# Rows stop 1.08 um above and below each slice, so the corridor keeps its rows. Across the first
# and last column gaps the rows are cut whole: only M7 crosses a slice, and logic placed there
# could reach the corridor and the zones only over the slices, which have no horizontal track.
# The gap between the second and third columns keeps its rows for the spine's midpoint
# registers, which reach the corridor straight down and up the gap, so the slices on either side
# of it keep only the corridor's halo towards it. The corridor then carries only the wires that
# pass them.
set halo 1.08
set gap_halo [expr {ceil(($pitch_x - $slice_width) / 2 / 0.054) * 0.054 + 0.054}]
set halo_x [expr {round($gap_halo * $dbu)}]
set halo_y [expr {round($halo * $dbu)}]
foreach name $slices {
    set west $halo_x
    set east $halo_x
    if {[lsearch -exact $slices $name] in {2 3}} { set east $halo_y }
    if {[lsearch -exact $slices $name] in {4 5}} { set west $halo_y }
    odb::dbBox_create [[ord::get_db_block] findInst $name] $west $halo_y $east $halo_y
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $gap_halo -halo_width_y $halo

# Power grid
source flow/scu_top/pdn.tcl
check_supplies

# Pins
source flow/scu_top/pins.tcl

check_macros {R0 MX}
save_stage floorplan
