# scu_top settings shared by every stage

set design scu_top
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/scu_top.func.sdc
set vts $::env(VTS)
set_thread_count $::env(THREADS)

# Cells that repair may not add
# SLVT comes only from synthesis, as in the slice.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL}

source flow/common/stage.tcl
source flow/common/scan.tcl

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

proc read_slice_views {} {
    read_lef $::env(SLICE_LEF)
    read_liberty $::env(SLICE_LIB)
}

# A speed grade of the top reads its own settings after these, from the file that GRADE_SETUP names.
if {[info exists ::env(GRADE_SETUP)]} { source $::env(GRADE_SETUP) }
