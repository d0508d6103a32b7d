# Shadow cascade cull unit, 1.20 GHz grade: the cascade slice of revision B, implemented again for a
# geo_clk of 1.20 GHz (half of a 2.4 GHz shader clock) in the same outline.
# The specification's limits for the slice level of the grade. Port budgets of the slice are the project's own.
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
period_ns = 0.833                  # 1.20 GHz
uncertainty_ns = [0.008, 0.027]    # hold, setup: the same jitter and margin as at 1.10 GHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# The grade keeps revision B's outline, so the slice drops into the same top floorplan.
[[goal]]
figure = "die_area_um2"
max = 10500
