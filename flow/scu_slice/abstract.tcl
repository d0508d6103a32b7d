# scu_slice views for the top: abstract LEF and a timing model of one corner from the final slice
# Each corner runs in a session of its own, since a session with several corners loaded gives every
# model the slow corner's clock-to-output.
source flow/scu_slice/setup.tcl
set corner $::env(CORNER)
read_platform $vts $corner
read_db $build_dir/final.odb

# The views are timed from an SDC without driving cells, which would otherwise count the clock
# port's driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/scu_slice.lef
    source flow/scu_slice/pin_slots.tcl
    open_pin_slots $build_dir/scu_slice.lef M5 0.072
}
write_timing_model -library_name scu_slice_[string tolower $corner] $build_dir/scu_slice_[string tolower $corner].lib
