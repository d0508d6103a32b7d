# Shadow cascade cull unit: one cascade slice, hardened once and placed at every slice position of the top.
# The specification's limits for the slice level. Port budgets of the slice are the project's own.
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.6                  # the slice's share of the 3% per rail; the top has 2.4%

[routing]
top_layer = "M6"                   # the slice routes on M1-M6
top_supply_layer = "M6"            # M7 and above belong to the top

[power]
macro_mw.fakeram_256x64 = 3.0      # each survivor-bitmask SRAM counts 3 mW

[[timing.clock]]
name = "geo_clk"
modes = ["func"]
period_ns = 0.909                  # 1.10 GHz
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Outline, from RTL freeze on: the frozen netlist's cells, scan flops, taps and the two SRAMs fill
# about 46% of a 10,420 um2 core; the bound leaves only the site and row rounding.
[[goal]]
figure = "die_area_um2"
max = 10500
