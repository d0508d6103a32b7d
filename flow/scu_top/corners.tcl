# scu_top sessions with the slow and fast corners, for the stages behind the clock tree

# Each corner takes the slice's view of the same corner, so hold at FF sees the slice's fast
# clock-to-output and its fast insertion delay. The SIMPLE group has a second FF release, and the
# oldest is taken, as in the slice.
proc read_corners {vts corners} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $::env(SLICE_LEF)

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
        read_liberty -corner $corner [file join $::env(SLICE_VIEWS) scu_slice_[string tolower $corner].lib]
    }
    set_dont_use $::dont_use
}

# Clock wires are estimated on M5, where the tree runs.
proc clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}

# The SDC takes its port budgets from the mean register arrival once the tree is built.
proc load_built_stage {name} {
    set ::clock_tree_built 1
    load_stage $name
    set_propagated_clock [all_clocks]
    clock_wire_rc
}

# Clock arrival at every slice's clock pin and the slice's own insertion delay behind it, against
# the top's registers
proc report_slice_clocks {} {
    report_clock_latency -include_internal_latency -digits 1
    report_clock_skew -include_internal_latency -digits 1
}
