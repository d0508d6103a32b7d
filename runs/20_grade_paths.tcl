# Setup paths of a final layout under the 1.20 GHz grade's constraints, by class (run 20)
# Environment: LEVEL (scu_slice or scu_top), DB, SPEF (none before routing), and for the top SLICE_LEF
# and SLICE_VIEWS

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/${level}_fast/settings.tcl
if {$level eq "scu_top"} { source flow/scu_top/corners.tcl }
read_corners $vts {SS}
set ::clock_tree_built 1
read_db $::env(DB)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# A database before routing is timed with placement estimates.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Classes, first match wins
# Each is a pattern on the startpoint and one on the endpoint, where PORT matches any port.
if {$level eq "scu_slice"} {
    set classes {
        "SRAM read"                 {g_bank*.u_sram.* *}
        "SRAM write and address"    {* g_bank*.u_sram.*}
        "input port"                {PORT *}
        "output port"               {* PORT}
        "registers into the lanes"  {u_regs.* u_cull.*}
        "multiply to compare"       {u_cull.* u_cull.*}
        "replay reader"             {* u_reader.*}
        "bitmask writer"            {* u_writer.*}
        "registers"                 {* u_regs.*}
        "other"                     {* *}
    }
} else {
    set classes {
        "e_rep_credit input"        {e_rep_credit* *}
        "w_ready release"           {* u_batch_ctrl.w_ready*}
        "west input ports"          {w_* *}
        "AHB-Lite ports"            {h* *}
        "other input ports"         {PORT *}
        "output ports"              {* PORT}
        "into the slices"           {* gen_slice*}
        "out of the slices"         {gen_slice* *}
        "spine"                     {* u_spine.*}
        "replay sequencer"          {* u_replay_seq.*}
        "visibility assembler"      {* u_vis_assembler.*}
        "batch control"             {* u_batch_ctrl.*}
        "front"                     {* u_front.*}
        "other"                     {* *}
    }
}

proc name_matches {pattern name} {
    if {$pattern eq "PORT"} { return [expr {[llength [get_ports -quiet $name]] > 0}] }
    string match $pattern $name
}

# Every failing endpoint once, with its worst path
puts [format "worst setup at SS, geo_clk %.0f ps" [get_property [get_clocks geo_clk] period]]
report_worst_slack -max -digits 1
report_tns -max -digits 1
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary -digits 1
}
set worst [dict create]
set count [dict create]
set example [dict create]
set unread 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)(?: \(\S+\))?\s+(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)$} $line -> from to slack]} {
        if {[regexp {^\S+.*-?[0-9.]+$} $line] && ![string match Startpoint* $line] && ![string match ---* $line]} { incr unread; puts "unread: $line" }
        continue
    }
    foreach {name patterns} $classes {
        lassign $patterns from_pattern to_pattern
        if {[name_matches $from_pattern $from] && [name_matches $to_pattern $to]} break
    }
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
        dict set example $name "$from -> $to"
    }
}
if {$unread} {
    puts "FAIL grade_paths: $unread report lines not read"
    exit 1
}
puts [format "%-26s %10s %10s  %s" class "worst ps" endpoints "worst path"]
foreach {name patterns} $classes {
    if {![dict exists $worst $name]} {
        puts [format "%-26s %10s %10d" $name met 0]
        continue
    }
    puts [format "%-26s %10.1f %10d  %s" $name [dict get $worst $name] [dict get $count $name] [dict get $example $name]]
}

# Clock tree
if {$level eq "scu_top"} {
    report_clock_skew -include_internal_latency -digits 1
} else {
    report_clock_skew -digits 1
}
report_clock_latency -digits 1
