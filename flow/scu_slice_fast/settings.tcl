# scu_slice, 1.20 GHz grade: settings read after the slice's own

set sdc_file constraints/scu_slice_fast.func.sdc

# The grade is synthesized with ECO A's function, so no ECO margin is kept at the pass registers.
proc keep_eco_margin {} {}

# SLVT in the repairs on global routes and in the ECO
# At 833 ps the lanes' multiply paths still missed by 18 ps on global routes with the repairs in RVT
# and LVT (run 21), while the netlist held 1% SLVT of the 28% allowed. The route and ECO stages set
# GRADE_SLVT. Let into the placement's repairs as well, SLVT went into 35% of the cells.
if {[info exists ::env(GRADE_SLVT)]} {
    set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
}
