# scu_slice parasitics of one corner for the hand-off, from the final slice
# The kit has one set of extraction rules, so every corner's SPEF holds the same extraction.
source flow/scu_slice/setup.tcl
set corner $::env(CORNER)
read_platform $vts $corner
read_db $build_dir/final.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/scu_slice_[string tolower $corner].spef
