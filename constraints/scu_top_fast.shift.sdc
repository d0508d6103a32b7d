# scu_top, 1.20 GHz grade, scan shift mode (ps, fF)

# Clocks at the tester's 100 MHz
create_clock -name geo_clk -period 10000 [get_ports geo_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {geo_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {geo_clk fab_clk}]

# Scan on
# Holding scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
set_load 8 [all_outputs]

# Register bridge crossings
# No chain mixes the clocks, and the tester runs them without a fixed phase, so the crossings
# keep the functional mode's bound of one geo_clk period and lose their hold checks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks geo_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks geo_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks geo_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks geo_clk] -to [get_clocks fab_clk]

# Tester ports
# AHB-Lite, fab_rst_n and chain 19 count from fab_clk, every other port from geo_clk.
source /opt/signoff/sdc.tcl
set geo [at_mean_arrival geo_clk]
set fab [at_mean_arrival fab_clk]
set fab_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready fab_rst_n scan_in[19]}]
set fab_outputs [get_ports {hreadyout hrdata* hresp scan_out[19]}]
set geo_scan_in {}
set geo_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend geo_scan_in "scan_in\[$chain\]"
    lappend geo_scan_out "scan_out\[$chain\]"
}
set geo_inputs [get_ports [concat {w_valid w_tri_en* w_last w_pos* e_rep_credit* geo_rst_n scan_en} $geo_scan_in]]
set geo_outputs [get_ports [concat {w_ready e_vis* e_rep_valid* e_rep_idx* e_rep_casc* e_rep_eob} $geo_scan_out]]
set_input_delay {*}$geo -max 3000 $geo_inputs
set_input_delay {*}$geo -min 0 $geo_inputs
set_output_delay {*}$geo -max 3000 $geo_outputs
set_output_delay {*}$geo -min 0 $geo_outputs
set_input_delay {*}$fab -max 3000 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs
set_output_delay {*}$fab -max 3000 $fab_outputs
set_output_delay {*}$fab -min 0 $fab_outputs
