# Router commands and options of the functional ECOs, called by name from the ECO scripts

# The routed design takes on the logic of a target netlist. Cells and wires that still serve stay,
# and new cells get a place near their loads, which the flow then legalizes.
proc take_eco_netlist {netlist} {
    update_netlist $netlist
}

# Repair after the change touches only what it made late or early. Setup repair moves no cells,
# and hold repair pads only the ends that miss. With the default padding one end 0.2 ps short of
# hold took 61 buffers and 47 resized cells at ends that already met.
proc eco_setup_repair_options {} {
    return {-skip_cell_moves}
}

proc eco_hold_repair_options {} {
    return {-hold_missed_only}
}

# The target netlist is written from a trial copy of the database, which is then taken back with
# its wiring.
proc open_eco_trial {} {
    begin_trial
}

proc undo_eco_trial {} {
    end_trial -undo
}
