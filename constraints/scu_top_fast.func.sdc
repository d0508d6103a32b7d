# scu_top, 1.20 GHz grade, functional mode (ps, fF)

# Clocks
create_clock -name geo_clk -period 833 [get_ports geo_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {geo_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {geo_clk fab_clk}]

# Scan off
# Chains only shift in the shift mode, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets twice the standard derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {w_ready e_vis* e_rep_valid* e_rep_idx* e_rep_casc* e_rep_eob}]
set_load 8 [get_ports {h* scan_out*}]

# Register bridge crossings
# The request and acknowledge levels cross through two-flop synchronizers, and the address, write
# data and read data are held stable while the other side samples them. Every path between the
# clocks is bounded to one geo_clk period so the held words settle well before the level that
# announces them has passed its synchronizer, and their hold checks are dropped because the
# clocks have no phase relation.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks geo_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks geo_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks geo_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks geo_clk] -to [get_clocks fab_clk]

# Port budgets
source /opt/signoff/sdc.tcl
set geo [at_mean_arrival geo_clk]
set fab [at_mean_arrival fab_clk]

# West input, the primitive assembler abuts
set west_inputs [get_ports {w_valid w_tri_en* w_last w_pos*}]
set_input_delay {*}$geo -max 410 $west_inputs
set_input_delay {*}$geo -min 0 $west_inputs
set_output_delay {*}$geo -max 410 [get_ports w_ready]
set_output_delay {*}$geo -min 0 [get_ports w_ready]

# East outputs and credit return
set_input_delay {*}$geo -max 365 [get_ports e_rep_credit*]
set_input_delay {*}$geo -min 0 [get_ports e_rep_credit*]
set east_outputs [get_ports {e_vis* e_rep_valid* e_rep_idx* e_rep_casc* e_rep_eob}]
set_output_delay {*}$geo -max 365 $east_outputs
set_output_delay {*}$geo -min 0 $east_outputs

# AHB-Lite on fab_clk
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fab -max 1250 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 1250 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# Resets and scan
# Chain 19, the last, holds the fab_clk flops, so its ports count from fab_clk.
set geo_scan_in {}
set geo_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend geo_scan_in "scan_in\[$chain\]"
    lappend geo_scan_out "scan_out\[$chain\]"
}
set geo_inputs [get_ports [concat geo_rst_n scan_en $geo_scan_in]]
set_input_delay {*}$geo -max 410 $geo_inputs
set_input_delay {*}$geo -min 0 $geo_inputs
set_output_delay {*}$geo -max 410 [get_ports $geo_scan_out]
set_output_delay {*}$geo -min 0 [get_ports $geo_scan_out]
set fab_inputs [get_ports {fab_rst_n scan_in[19]}]
set_input_delay {*}$fab -max 410 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs
set_output_delay {*}$fab -max 410 [get_ports scan_out[19]]
set_output_delay {*}$fab -min 0 [get_ports scan_out[19]]
