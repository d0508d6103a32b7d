# Shadow cascade cull unit, 1.20 GHz grade: the top level of revision B, implemented again for a
# geo_clk of 1.20 GHz (half of a 2.4 GHz shader clock) in the same outline, with the grade's slices.
# The specification's limits for the top level of the grade.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.4                  # the top's share of the 3% per rail; each slice has 0.6%

[routing]
top_layer = "M7"                   # signal routing on M1-M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Clocks. geo_clk and fab_clk are asynchronous to each other; fab_clk is unchanged.
[[timing.clock]]
name = "geo_clk"
modes = ["func"]
period_ns = 0.833                  # 1.20 GHz
uncertainty_ns = [0.008, 0.027]    # hold, setup: the same jitter and margin as at 1.10 GHz

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, AHB-Lite only
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz, every clock
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode. Delays count from the mean clock arrival at the registers.
# The budgets stay the specification's in picoseconds: the primitive assembler's output path and
# the shadow setup unit's capture path do not get shorter with the faster clock, so the block's
# side of each port path gives up the whole 76 ps.
[[timing.port]]
name = "w_*"                       # triangle input and its ready; the primitive assembler abuts
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "e_*"                       # replay and visibility outputs, credit return
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "h*"                        # AHB-Lite register port on fab_clk, unchanged
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"                         # resets, scan ports and any other port in functional mode
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scan shift mode: the tester's budget on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Throughput and latency, from the bench's FIGURE lines: the grade keeps every cycle of revision B.
[[goal]]
figure = "bench_tris_per_cycle"            # triangles accepted per cycle while input is offered (workload run)
min = 2.0

[[goal]]
figure = "bench_max_vis_latency_cycles"    # west input to east visibility vector, worst over all runs
max = 18

[[goal]]
figure = "bench_max_rep_per_cycle"         # survivors sent east per cycle, over a dense replay window
min = 1.9

# The grade keeps revision B's outline: eight slices in two rows, 541.1 x 200.9 um.
[[goal]]
figure = "die_area_um2"
max = 109500
