# scu_slice settings shared by every stage

set design scu_slice
set build_dir $::env(BUILD_DIR)
set sdc_file constraints/scu_slice.func.sdc
set vts $::env(VTS)
set_thread_count $::env(THREADS)

# Cells that repair may not add
# SLVT comes only from synthesis, because the timing-driven repairs had raised its share from 10% to 37%.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_SL}

source flow/common/stage.tcl
source flow/common/scan.tcl

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
