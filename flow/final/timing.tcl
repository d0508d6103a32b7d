# Final timing of a level in one mode and one corner, in a session of its own as sign-off times it
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/$level/setup.tcl
if {$level eq "scu_top"} { source flow/scu_top/corners.tcl }
set sdc_file $::env(SDC)

# One corner loaded, so that the port budgets take that corner's reference register, and the SDC
# read again on the extracted wires, as sign-off reads it
read_corners $vts [list $corner]
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_block_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

source flow/common/report.tcl
report_stage "final $mode $corner"
