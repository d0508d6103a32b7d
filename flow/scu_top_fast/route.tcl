# scu_top, 1.20 GHz grade: routing as the top's, going on to detailed routing with the grade's setup miss
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
source flow/scu_top/zones.tcl
source flow/scu_top/margins.tcl
read_corners $vts {SS FF}
load_built_stage cts
keep_eco_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan port buffers
# The gap east of the third column has no rows, so the buffer of a scan port there had no place
# beside its pin: the placer put one 120 um away in the east zone, and its wire to the port crossed
# the seventh slice below M6, where the slice leaves no track (every one of the 194 gcell edges
# that the global route of run 10 left short was on that wire). A port buffer more than 20 um east
# or west of its pin moves to a free site in the corridor's first row above the pin, and its wire
# runs down the gap, where the vertical tracks are free.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corridor_low 0
set corridor_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "scu_slice"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set corridor_high [expr {min($corridor_high, [$box yMin])}]
    } else {
        set corridor_low [expr {max($corridor_low, [$box yMax])}]
    }
}
set moved_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        lassign [$buffer getLocation] bx by
        if {abs($bx - $x) <= 20 * $dbu} continue
        set target ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $corridor_low || [$box yMax] > $corridor_high} continue
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            if {$target eq "" || [$box yMin] < [[$target getBBox] yMin]} { set target $row }
        }
        if {$target eq ""} { stop_flow "no corridor row above [$bterm getName]" }
        set row_box [$target getBBox]
        set site [[$target getSite] getWidth]
        set origin [$row_box xMin]
        set taken {}
        foreach inst [$block getInsts] {
            if {$inst eq $buffer} continue
            set box [$inst getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} { lappend taken [list [$box xMin] [$box xMax]] }
        }
        set width [[$buffer getMaster] getWidth]
        set start [expr {$origin + ($x - $origin) / $site * $site}]
        set clear 0
        for {set step 0} {$step < 2000} {incr step} {
            set at [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
            set clear 1
            foreach span $taken {
                if {$at < [lindex $span 1] && $at + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} break
        }
        if {!$clear} { stop_flow "no free site for [$buffer getName] above [$bterm getName]" }
        $buffer setOrient [$target getOrient]
        $buffer setLocation $at [$row_box yMin]
        lappend moved_buffers [$buffer getName]
    }
}
puts "scan port buffers moved into the corridor: [llength $moved_buffers] ($moved_buffers)"
check_placement -verbose

# Global route
# The router writes a congestion report after each round that follows an overflowing first pass,
# so the last one holds what is left. A single edge at a slice pin or at the mouth of the middle
# gap, in a different place on each placement, stayed short after the rounds (run 14).
# The stage reports it, the detailed router must clear it, and the stage fails on any marker left.
file delete {*}[glob -nocomplain $build_dir/groute_congestion*.rpt]
global_route -congestion_report_file $build_dir/groute_congestion.rpt -congestion_report_iter_step 1 \
    -verbose -allow_congestion
set congestion_reports [lsort -dictionary [glob -nocomplain $build_dir/groute_congestion-*.rpt]]
set overflow_edges 0
if {[llength $congestion_reports]} {
    set report [open [lindex $congestion_reports end]]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} { incr overflow_edges }
    }
    close $report
}
puts "global route overflow: $overflow_edges gcell edges"
estimate_parasitics -global_routing
puts "global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
source $::env(PNR_HOOKS)
before_setup_repair
before_route_repair
before_route_setup_repair
global_route -start_incremental
repair_design
# Setup repair aims 25 ps past the goal. The last route that aimed at 0 ended 1.4 ps short at
# sign-off on the credit input, and the top's port paths read about 11 ps worse in flat timing
# with the slices' netlists than in the top alone (runs 10 and 12), where the block is integrated.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 5
adopt_zone_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end

# Detailed routing goes on with the miss that the log states
# The grade's port paths still missed on global routes after three placements and clock trees
# (runs 23 to 27), so the best of them is routed for the grade's hand-off and sign-off, and the
# ECO stage repairs on extracted wires what it can. Hold stops the stage beyond 25 ps.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$hold_slack < -25e-12} { stop_flow "hold too far off for detailed routing" }
if {$setup_slack < -15e-12 || $hold_slack < -5e-12} {
    puts [format "detailed routing goes on with setup at %.1f ps and hold at %.1f ps" \
        [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
}

# Antennas
# The platform's technology LEF states no antenna rules and ships no diode, so this only confirms that.
set antennas [check_antennas]
if {$antennas} { stop_flow "$antennas antenna violations on global routes" }

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "router markers: $markers"

# Fill
# Every Vt has its own implant layer, so each gap gets the filler of its neighbours' Vt.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
set wiring [check_wiring]
if {$wiring} { stop_flow "$wiring wiring faults" }
if {$markers} { stop_flow "$markers router markers left" }

# The database is written before extraction, which would drop the router's patches.
save_stage routed
