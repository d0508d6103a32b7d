# scu_slice final database, netlist and parasitics, with the routed timing at SS and FF
source flow/scu_slice/setup.tcl
read_corners $vts {SS FF}
load_built_stage routed

# Final database and netlist
# Both are written ahead of extraction, which would drop the router's patches from the database.
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Routed timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
check_constraints
source flow/common/report.tcl
report_stage final
report_clock_skew -digits 1
puts "== final: ECO A paths"
report_checks -path_delay max -to [get_pins -hierarchical u_cull.g_lane*.pass_s3*/D] -format end -group_path_count 2
