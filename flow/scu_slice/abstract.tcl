# scu_slice views for the top: abstract LEF and an SS timing model from the placed slice
source flow/scu_slice/setup.tcl
read_platform $vts
read_db $build_dir/placed.odb

# The views are timed from an SDC without driving cells, which would otherwise count the clock
# port's driver into every arc of the model.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/scu_slice.lef
write_timing_model -library_name scu_slice_ss $build_dir/scu_slice_ss.lib
