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

# Libraries of several corners in one session, for the repairs after the clock tree
# The SIMPLE group has a second FF release beside the 211120 one that the other groups match, so the oldest is taken.
proc read_corners {vts corners} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef

    define_corners {*}$corners
    set lib_dir $platform/lib/NLDM
    foreach corner $corners {
        foreach vt $vts {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
            }
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
        }
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    }
    set_dont_use $::dont_use
}

# Clock wires are estimated on M5, where the tree runs, instead of the platform's mean of all layers.
proc clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}

# Constraints of a stage behind the clock tree
# The SDC takes its port budgets from the mean register clock arrival once the tree is built.
proc load_built_stage {name} {
    set ::clock_tree_built 1
    load_stage $name
    set_propagated_clock [all_clocks]
    clock_wire_rc
}

# Setup margin for ECO A
# The ECO puts a half-texel step between the multipliers and the sample-centre test, so the repairs
# keep 60 ps of setup slack in hand on the paths into the pass registers. The margin stays in the
# flow and is not part of the SDC.
proc keep_eco_margin {} {
    set_clock_uncertainty -setup [expr {27 + 60}] [get_pins -hierarchical u_cull.g_lane*.pass_s3*/CLK]
}

# A speed grade of the slice reads its own settings after these, from the file that GRADE_SETUP names.
if {[info exists ::env(GRADE_SETUP)]} { source $::env(GRADE_SETUP) }
