# Shadow cascade cull unit: the top level, with the cascade slices as hardened blocks.
# The specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.4                  # the top's share of the 3% per rail; each slice counts with its own run's power and has 0.6%

[routing]
top_layer = "M7"                   # signal routing on M1-M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Clocks. geo_clk and fab_clk are asynchronous to each other.
[[timing.clock]]
name = "geo_clk"
modes = ["func"]
period_ns = 0.909                  # 1.10 GHz
uncertainty_ns = [0.008, 0.027]    # hold, setup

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
name = "h*"                        # AHB-Lite register port on fab_clk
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

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_tris_per_cycle"            # triangles accepted per cycle while input is offered (workload run)
min = 2.0

[[goal]]
figure = "bench_max_vis_latency_cycles"    # west input to east visibility vector, worst over all runs
max = 18

[[goal]]
figure = "bench_max_rep_per_cycle"         # survivors sent east per cycle, over a dense replay window
min = 1.9

# Outline, from RTL freeze on: eight slices in two rows with gaps of at most 12 um, the west and
# east zones, 2.7:1; 541.1 x 200.9 um at freeze, and the bound leaves only the grid rounding.
[[goal]]
figure = "die_area_um2"
max = 109500
