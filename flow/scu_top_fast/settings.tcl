# scu_top, 1.20 GHz grade: settings read after the top's own

set sdc_file constraints/scu_top_fast.func.sdc

# The grade is synthesized with ECO B's function, so no ECO margin is kept at w_ready.
set eco_margin_ps 0

# SLVT in the repairs on global routes and in the ECO
# The port paths lose about 90 ps of the cycle to the clock tree's derates, and the top's own cells
# held no SLVT (run 23). The route and ECO stages set GRADE_SLVT.
if {[info exists ::env(GRADE_SLVT)]} {
    set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
}

# Early clock arrival at a register, in ps. In the sessions behind the tree, which load SS and FF,
# the late arrival is SS's and the early one FF's, so the clock branches can be judged at both.
proc clock_arrival_fast {name} {
    return [get_property [sta::find_pin $name/CLK] arrival_min_rise]
}
