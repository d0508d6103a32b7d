# Router settings that are not OpenROAD's, called by name from the flow's steps

# Setup repair goes on with the ends within reach when some cannot meet, instead of ending early
# on the judgement that the clock is out of reach.
proc before_setup_repair {} {
    set_opt_config -close_reachable 1
}
