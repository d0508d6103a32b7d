# scu_top, 1.20 GHz grade, synthesis only: the functional constraints with larger port budgets

source constraints/scu_top_fast.func.sdc

# Port budgets
# Synthesis times ideal clocks. Behind the tree every port path starts from the reference register's
# late clock and ends on its own register's early clock, which took about 90 ps of each port path
# at SS (run 23), so synthesis gets every functional port budget 90 ps larger.
set clock_share 90
set_input_delay {*}$geo -max [expr {410 + $clock_share}] [get_ports {w_valid w_tri_en* w_last w_pos*}]
set_output_delay {*}$geo -max [expr {410 + $clock_share}] [get_ports w_ready]
set_input_delay {*}$geo -max [expr {365 + $clock_share}] [get_ports e_rep_credit*]
set_output_delay {*}$geo -max [expr {365 + $clock_share}] $east_outputs
set_input_delay {*}$geo -max [expr {410 + $clock_share}] $geo_inputs
set_output_delay {*}$geo -max [expr {410 + $clock_share}] [get_ports $geo_scan_out]
