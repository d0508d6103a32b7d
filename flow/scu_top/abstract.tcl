# scu_top views for the parent: abstract LEF, parasitics and a timing model of one corner
# Each corner runs in a session of its own with the slice's view of the same corner, since a session
# with several corners loaded gives every model the slow corner's clock-to-output.
source flow/scu_top/setup.tcl
source flow/scu_top/corners.tcl
set corner $::env(CORNER)
set suffix [string tolower $corner]
read_corners $vts [list $corner]
read_db $build_dir/final.odb

# The views are timed from an SDC without driving cells, which would otherwise count the input
# ports' driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the same extraction. The
# power straps on M8 and M9 take the rules' resistance, as in the final stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/scu_top_$suffix.spef
read_spef $build_dir/scu_top_$suffix.spef

# Abstract and timing model
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/scu_top.lef
    source flow/scu_top/pin_slots.tcl
    open_edge_slots $build_dir/scu_top.lef M4 0.072
    open_edge_slots $build_dir/scu_top.lef M5 0.072
}
write_timing_model -library_name scu_top_$suffix $build_dir/scu_top_$suffix.lib
