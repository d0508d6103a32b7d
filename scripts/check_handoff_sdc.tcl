# Read-back of a hand-off SDC: the final netlist, parasitics and libraries with that file alone, in
# a session without a database, timed against the block's own report
# Environment: LEVEL, MODE, BUILD_DIR, VTS, NETLIST, SPEF, SDC, REFERENCE (a log), HEADING (its
# report heading, as in "== HEADING: setup"), and SLICE_LEF and SLICE_VIEWS for the top

set level $::env(LEVEL)
set mode $::env(MODE)
set name "handoff_sdc $::env(BUILD_DIR) $mode"
set failures 0

proc fail {message} {
    puts "FAIL $::name: $message"
    incr ::failures
}

proc stop {message} {
    fail $message
    exit 1
}

set inputs {NETLIST SPEF SDC REFERENCE}
if {$level eq "scu_top"} { lappend inputs SLICE_LEF SLICE_VIEWS }
foreach input $inputs {
    if {![info exists ::env($input)]} { stop "$input is not set" }
    if {![file readable $::env($input)]} { stop "cannot read $input ($::env($input))" }
    puts "[string tolower $input]: $::env($input)"
}

source flow/handoff/signoff_traces.tcl
set traces [signoff_traces $::env(SDC)]
if {[llength $traces]} { stop "$::env(SDC) needs the sign-off SDC procedures: [lindex $traces 0]" }

# Worst slack and the worst of each path group in a report's lines, as report_stage prints them
proc figures {lines side} {
    set header [expr {$side eq "max" ? "max_delay/setup" : "min_delay/hold"}]
    set found {}
    set group ""
    foreach line $lines {
        if {[regexp "^worst slack $side (\\S+)$" $line -> value]} {
            dict set found worst $value
        } elseif {[regexp "^$header group (.+)$" $line -> group]} {
            continue
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> value]} {
            dict set found $group $value
            set group ""
        }
    }
    return $found
}

# Reference figures
set in [open $::env(REFERENCE)]
set log [split [read $in] \n]
close $in
set reference {}
foreach {check side} {setup max hold min} {
    set start [lsearch -exact $log "== $::env(HEADING): $check"]
    if {$start < 0} { stop "no '== $::env(HEADING): $check' in $::env(REFERENCE)" }
    set end [lsearch -start [expr {$start + 1}] -glob $log "== *"]
    if {$end < 0} { set end [llength $log] }
    set found [figures [lrange $log $start+1 $end-1] $side]
    if {![dict exists $found worst]} { stop "no worst $check slack under '== $::env(HEADING): $check'" }
    dict for {key value} $found {
        if {![string is double -strict $value]} { stop "unparsed $check figure $key in $::env(REFERENCE): $value" }
    }
    dict set reference $check $found
}

# Libraries, netlist, parasitics and the hand-off SDC
# No database and no sign-off procedures, only what the parent gets
source flow/$level/setup.tcl
if {$level eq "scu_top"} { source flow/scu_top/corners.tcl }
read_corners $vts {SS FF}
if {[catch { read_verilog $::env(NETLIST) } message]} { stop "read_verilog: $message" }
if {[catch { link_design $level } message]} { stop "link_design: $message" }
if {[catch { read_spef $::env(SPEF) } message]} { stop "read_spef: $message" }
if {[catch { read_sdc $::env(SDC) } message]} { stop "read_sdc: $message" }

# Every endpoint constrained
# The kit's FF release of the SIMPLE group lacks a few XOR and XNOR arcs of the SS release, which
# the first timing update reports. The worst slack is taken first so that those lines stay out of
# the constraint check, as they do in the flow's stages.
report_worst_slack -max -digits 3
with_output_to_variable text { check_setup -verbose }
set findings {}
set spare_pins 0
foreach line [split $text \n] {
    if {[regexp {^\s*$|^\[INFO } $line]} continue
    if {[regexp {^\s+spare_flop_[a-z]+_[0-9]+/CLK$} $line]} {
        incr spare_pins
        continue
    }
    lappend findings $line
}

# Spare flops have their clock pins tied, so, as in the final stage, their clock pins are the only
# unclocked register pins allowed, and only when the count line counts exactly those.
if {[llength $findings] == 1 && [regexp {There are (\d+) unclocked register/latch pins} [lindex $findings 0] -> count]
    && $count == $spare_pins} {
    set findings {}
}
if {[llength $findings]} {
    puts $text
    stop "check_setup reports [llength $findings] lines, the first: [lindex $findings 0]"
}
if {$spare_pins} { puts "check_setup: clean but for $spare_pins spare flop clock pins" }

# The same report as the block's, then its figures to three places
source flow/common/report.tcl
report_stage readback
set readback {}
foreach {check side} {setup max hold min} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 3
        report_checks -path_delay $side -group_path_count 1 -format end -digits 3
    }
    dict set readback $check [figures [split $text \n] $side]
}

# Agreement with the report
# The report prints worst slack to 0.1 ps and each group to 0.01 ps, so a faithful read-back
# lies within 0.05 ps of it and anything past 0.1 ps is a changed constraint.
set tolerance 0.1
set compared 0
foreach check {setup hold} {
    set ours [dict get $readback $check]
    set theirs [dict get $reference $check]
    dict for {key value} $theirs {
        set label [expr {$key eq "worst" ? $check : "$key $check"}]
        if {![dict exists $ours $key]} {
            fail "no $label figure in the read-back (report $value ps)"
            continue
        }
        incr compared
        set difference [expr {[dict get $ours $key] - $value}]
        puts [format "  %-16s %+10.3f ps, report %+.2f ps" $label [dict get $ours $key] $value]
        if {abs($difference) > $tolerance + 1e-9} {
            fail [format "%s %+.3f ps against %+.2f ps in the report (%+.3f ps)" $label [dict get $ours $key] $value $difference]
        }
    }
    foreach key [dict keys $ours] {
        if {![dict exists $theirs $key]} { fail "$key $check appears in the read-back only" }
    }
}

# Worst setup at SS and hold at FF for the record
set setup_ss [get_property [lindex [find_timing_paths -path_delay max -scenes SS -group_path_count 1 -sort_by_slack] 0] slack]
set hold_ff [get_property [lindex [find_timing_paths -path_delay min -scenes FF -group_path_count 1 -sort_by_slack] 0] slack]
set summary [format "setup %+.3f ps (SS %+.3f, report %+.1f), hold %+.3f ps (FF %+.3f, report %+.1f)" \
    [dict get $readback setup worst] $setup_ss [dict get $reference setup worst] \
    [dict get $readback hold worst] $hold_ff [dict get $reference hold worst]]
if {$failures} {
    puts "FAIL $name: $failures of $compared figures off by more than $tolerance ps, $summary"
    exit 1
}
puts "PASS $name: $summary, $compared figures within $tolerance ps"
