# scu_slice, 1.20 GHz grade, functional mode (ps, fF)

# geo_clk
create_clock -name geo_clk -period 833 [get_ports geo_clk]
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
# The grade keeps revision B's floorplan, so the top's wire to and from the corridor stays as long.
# In revision B's layouts at 833 ps the top's part of the worst paths into a slice came to 359 ps
# (box bus) and 365 ps (registered reset into the clock gates) at SS, and of the worst path out of
# a slice to 388 ps, each against the slice's mean clock arrival and with the derates. Inputs get
# 400 ps, which leaves the top 35 ps beyond that wire, and outputs keep 450 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival geo_clk]
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 400 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
