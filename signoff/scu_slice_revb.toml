# scu_slice, revision B: ECO A on revision A's routed slice
include = "signoff/scu_slice.limits.toml"
design = "designs/scu_slice_revb.json"

[files]
synth = "build/revb/scu_slice/synth.v"
def = "build/revb/scu_slice/final.def"
gds = "build/revb/scu_slice/final.gds"

# The ECO's start is revision A's final slice. Every layer of the slice's grid (M1 to M6) carries
# signal wires too, so no layer is held whole, and the ECO stage itself compares the grid's shapes
# with the start's.
[frozen]
start = "build/scu_slice/final.def"
keep = ["outline", "pins", "pin_order", "clock_tree"]
except = ["u_cull.conservative_s1$_DFF_P_", "u_cull.conservative_s2$_DFF_P_",
    "u_regs.programmed_conservative$_SDFFE_PP0P_", "u_regs.active_conservative$_SDFFE_PP0P_"]
reason = "the CONSERVATIVE bit's new flops join existing leaves of the tree: the programmed and active copies those of their register sets' clock gates, the two pipeline copies the ungated leaf of the flops beside them"

# The specification allows 250 cells added or moved in a slice. A goal bounds one figure or a
# formula of figures, so the sum is bounded here and again by the ECO stage's own stop.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/scu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Spine ports: the top spends 450 ps of the cycle on the wire to and from the corridor.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Hold arms of registers behind clock gates, reached only in scan shift
[[coverage.exclude]]
module = "scu_bitmask_writer"
text = ["else if (beat_valid)"]
reason = "the word register's gated clock ticks only with beat_valid or reset while scan_en is 0"

[[coverage.exclude]]
module = "scu_slice_regs"
text = ["else if (write)", "else if (load)"]
reason = "the programmed and active sets' gated clocks tick only with their write or load, or reset, while scan_en is 0"
