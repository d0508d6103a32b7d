# scu_top final database, netlist and parasitics, with the routed timing at SS and FF
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
read_corners $vts {SS FF}
# The stage before it is the ECO, or the stage that FINISH_FROM names (the spare cells)
if {[info exists ::env(FINISH_FROM)]} {
    load_built_stage $::env(FINISH_FROM)
} else {
    load_built_stage eco
}

# Power straps
# The platform gives the M8 and M9 straps no resistance, so they take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
report_slice_clocks

# Setup slack at the w_ready register, which ECO B extends
puts "== final: w_ready register"
report_checks -path_delay max -to [get_pins -of_objects [get_cells {u_batch_ctrl.w_ready*}] -filter "name == D"] \
    -format end -digits 1
