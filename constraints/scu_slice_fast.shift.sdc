# scu_slice, 1.20 GHz grade, scan shift mode (ps, fF)

# geo_clk at the tester's 100 MHz
create_clock -name geo_clk -period 10000 [get_ports geo_clk]
set_clock_uncertainty -setup 27 [get_clocks geo_clk]
set_clock_uncertainty -hold 8 [get_clocks geo_clk]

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

# Tester ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival geo_clk]
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
