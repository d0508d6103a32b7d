# scu_top setup margins kept by the repairs on routes

# ECO B changes the release term in front of the w_ready register, so the repairs keep 70 ps of
# setup slack in hand there (60 ps for the ECO and 10 ps for the difference between the flow's
# extraction and sign-off's). The margin stays in the flow and is not part of the SDC. A speed
# grade that is built with ECO B's function from synthesis sets eco_margin_ps to 0 in its settings.
if {![info exists ::eco_margin_ps]} { set ::eco_margin_ps 70 }
proc keep_eco_margin {} {
    if {$::eco_margin_ps == 0} return
    set register [get_cells -quiet {u_batch_ctrl.w_ready*}]
    if {[llength $register] != 1} { stop_flow "expected one w_ready register, found [llength $register]" }
    set_clock_uncertainty -setup [expr {27 + $::eco_margin_ps}] [get_pins -of_objects $register -filter "name == CLK"]
}
