# Final parasitics, then the SDC again where the level's make rule asks for it (BUDGETS_ON_WIRES), so
# that the port budgets take their reference register from clock arrivals on extracted wires, as
# sign-off does. Read before the wires, the grade top's reference stood 20 ps early at FF, and its
# final report read -2.0 ps of hold on a scan feedthrough where sign-off read +3.0 ps.
proc read_final_parasitics {spef} {
    read_spef $spef
    if {![info exists ::env(BUDGETS_ON_WIRES)] || !$::env(BUDGETS_ON_WIRES)} return
    read_block_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}
