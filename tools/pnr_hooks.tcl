# Router settings that are not OpenROAD's, called by name from the flow's steps

# Setup repair goes on with the ends within reach when some cannot meet, instead of ending early
# on the judgement that the clock is out of reach.
proc before_setup_repair {} {
    set_opt_config -close_reachable 1
}

# Slew repair on global routes leaves out the router's own cures of nets that neighbours may
# disturb. No limit asks for them, and at the top they buffered 8,409 nets into and over the slices.
proc before_route_repair {} {
    set_signoff_parts -noise_cures 0
}

# Setup repair on global routes trades more area for the last picoseconds. With the router's
# default weight it stopped the slice 6.4 ps short with 135% of the cell area still free.
proc before_route_setup_repair {} {
    set_opt_config -area_per_period 10
}
