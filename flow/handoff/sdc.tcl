# Hand-off SDC of one mode, written from a level's final database
set level $::env(LEVEL)
set mode $::env(MODE)
source flow/$level/setup.tcl
if {$level eq "scu_top"} { source flow/scu_top/corners.tcl }

# Constraints as the final stage reads them
# The SDC is read where the final stage reads it, before the parasitics or again after them, so
# that the sign-off procedures pick the same reference register for the port budgets as the
# block's own final report did.
set sdc_file $::env(SDC)
read_corners $vts {SS FF}
load_built_stage final
source flow/final/parasitics.tcl
read_final_parasitics $build_dir/final.spef
write_sdc $::env(OUT_SDC)

# Nothing of sign-off left
source flow/handoff/signoff_traces.tcl
set traces [signoff_traces $::env(OUT_SDC)]
if {[llength $traces]} { stop_flow "$::env(OUT_SDC) still needs the sign-off SDC procedures: [lindex $traces 0]" }

# Every port delay against its reference register
# Behind the built tree the sign-off procedures give every budget a reference pin. A delay without
# one would count from the ideal clock edge instead of the registers' clock, which the tree delays
# by a few hundred ps at SS.
set in [open $::env(OUT_SDC)]
set text [read $in]
close $in
set delays 0
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    incr delays
    if {[string first "-reference_pin" $line] < 0} { stop_flow "port delay without a reference pin: $line" }
}
if {!$delays} { stop_flow "$::env(OUT_SDC) has no port delay" }
puts "port delays written: $delays, each against a reference pin"

# Timing of the mode with the final parasitics
source flow/common/report.tcl
report_stage "handoff $mode"
