# scu_slice, 1.20 GHz grade: final database, netlist and parasitics, with the routed timing at SS and FF
source flow/scu_slice/setup.tcl
read_corners $vts {SS FF}
# The stage before it is the ECO, or the stage that FINISH_FROM names (the spare cells)
if {[info exists ::env(FINISH_FROM)]} {
    load_built_stage $::env(FINISH_FROM)
} else {
    load_built_stage eco
}

# Final database and netlist
# Both are written ahead of extraction, which would drop the router's patches from the database.
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Routed timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
source flow/final/parasitics.tcl
read_final_parasitics $build_dir/final.spef
source flow/spares/check_setup.tcl
check_constraints
source flow/common/report.tcl
report_stage final
report_clock_skew -digits 1
