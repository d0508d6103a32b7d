# scu_slice, functional mode (ps, fF)

# geo_clk
create_clock -name geo_clk -period 909 [get_ports geo_clk]
set_clock_uncertainty -setup 27 [get_clocks geo_clk]
set_clock_uncertainty -hold 8 [get_clocks geo_clk]

# Scan off
# The slice's own chains only shift in the shift mode, so scan_en is held low here.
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
set_load 8 [all_outputs]

# Spine ports
# The top's spine launch register drives a slice input over at most about 230 um of repeated
# wire, about 60 ps of clock-to-output and 330 ps of wire and repeaters at SS, so the top
# spends 450 ps of the 909 ps cycle outside and the slice keeps the rest for its input register.
# Outputs leave straight from a register and see the same wire back to the spine, so they get the same 450 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival geo_clk]
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 450 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
