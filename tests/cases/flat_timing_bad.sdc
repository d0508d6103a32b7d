# The functional constraints with 400 ps more setup uncertainty on geo_clk, which no register path
# of the design can absorb
source constraints/scu_top.func.sdc
set_clock_uncertainty -setup 427 [get_clocks geo_clk]
