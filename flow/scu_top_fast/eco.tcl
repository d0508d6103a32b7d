# scu_top, 1.20 GHz grade: timing ECO as the top's, with the east zone's clock branch levelled on extracted wires
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
source flow/scu_top/margins.tcl
source flow/scu_top/port_clocks.tcl
source flow/scu_top_fast/east_clock.tcl
read_corners $vts {SS FF}
load_built_stage routed
keep_eco_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted timing
# The SDC takes each port budget's reference register from the clock arrivals at the time it is
# read, which was before any parasitics, and that reference stood 24 ps earlier than sign-off's:
# the flow read +12.8 ps where sign-off read -14.2 ps on w_last (run 35). It is read again once the
# wires are extracted, and again after the ECO's routes.
proc read_extracted_sdc {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_block_sdc
    set_propagated_clock [all_clocks]
    keep_eco_margin
}
read_extracted_sdc
puts "routed, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# Repair
# The fill comes out so that new and resized cells find room. Every cell that the repair leaves as
# it was is locked while they are legalized, so only the new and resized cells move.
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(PNR_HOOKS)
before_setup_repair
before_route_repair
global_route -start_incremental

# East zone clock branch
# The branch was set on estimated wires. Routed, its trunk came out faster than the estimate and
# clocked the east zone's port registers 60 ps ahead of the reference register (run 25), which the
# credit input paid at setup. Its delay buffers are set again on extracted wires, for the
# deviation from the port registers' mean at both corners.
set east_group [$block findGroup zone_east]
set east_ports {}
set geo_ports {}
foreach name [port_registers] {
    if {[string match u_ahb_slave.* $name]} continue
    lappend geo_ports $name
    if {[[$block findInst $name] getGroup] eq $east_group} { lappend east_ports $name }
}
balance_east_clock $east_ports $geo_ports east_clock_root BUFx2_ASAP7_75t_R {}

# Slices' clock branch at FF
# The own clock tree check holds the slices' registers and the top's port registers within 5% of
# the period of their mean, read flat at SS and at FF. The slices' branch is levelled at SS. Its
# wires run up to 127 um between buffers and its buffers are LVT, where the top's tree is RVT with
# repeaters, so it is sped up less by the fast corner: run 38's layouts read 25.0 ps at SS and
# 44.6 ps at FF, where the top's west port registers stood earliest against the slices' mean.
# Read flat on run 38's netlist with the branch's delay buffer in other thresholds, RVT gave 25.0
# and 44.6 ps, LVT 32.2 and 42.2 ps, SLVT 36.4 and 40.8 ps: each moves the slices about three times
# as far at SS as at FF. The SLVT buffer is the one that meets the bar at both corners.
set slice_delays {}
foreach inst [$block getInsts] {
    if {[string match slice_clock_delay* [$inst getName]]} { lappend slice_delays $inst }
}
if {[llength $slice_delays] != 1} { stop_flow "[llength $slice_delays] delay buffers on the slices' clock branch, one expected" }
foreach inst $slice_delays {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_SL faster]} { stop_flow "slice clock delay buffer $master is not RVT" }
    replace_cell [$inst getName] $faster
    puts "slice clock delay buffer [$inst getName]: $master to $faster"
}

# Scan feedthroughs
# That moves the slices' clock about 12 ps earlier at SS, and the scan feedthroughs into the slices
# had +0.6 ps of setup in the own flat timing check (run 38). Read flat, each of them carries hold
# buffers at both levels: the top's were put in at the clock tree against the slice's timing view,
# and on extracted wires the top still reads about +30 ps of hold at FF over them. They come out
# here, and the hold repair below puts back what the extracted wires need, in both modes.
proc scan_feedthrough_hold_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "scu_slice"} continue
        foreach iterm [$inst getITerms] {
            if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {![string match BUF* [[$cell getMaster] getName]]} break
                if {[string match hold* [$cell getName]]} { lappend found [$cell getName] }
                set net [[$cell findITerm A] getNet]
            }
        }
    }
    return $found
}
set surplus [scan_feedthrough_hold_buffers]
puts "scan feedthrough hold buffers taken out: [llength $surplus]"
if {[llength $surplus]} { remove_buffers [get_cells $surplus] }
# As on global routes, the repair keeps margin for the flat reading of the port paths.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 3

# Hold in the shift mode
# The shift mode counts the AHB-Lite inputs from its own fab_clk reference register, and sign-off
# found one of them 0.4 ps short of hold at FF there (run 35). Hold is repaired in that mode too.
set func_sdc $::sdc_file
set ::sdc_file constraints/scu_top_fast.shift.sdc
read_block_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 3
set ::sdc_file $func_sdc
read_block_sdc
set_propagated_clock [all_clocks]
keep_eco_margin

# The hold buffers on the credit input took the setup repair's last picoseconds back (run 27:
# -2.9 ps on credits[3], -4.4 ps on scan_out[14]), so setup is repaired once more without the margin
# that hold needs at FF.
repair_timing -setup -setup_margin 5
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
adopt_zone_cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Detailed route of the changed nets
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "router markers: $markers"

# Fill
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
if {$markers} { stop_flow "$markers router markers left" }

# Timing after the ECO
read_extracted_sdc
puts "after the ECO, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
save_stage eco
