# scu_slice, revision C: the empty-beat fix wired from spare cells on the base's routed slice, in metal
include = "signoff/scu_slice_fast.limits.toml"
design = "designs/scu_slice_revc.json"

[files]
synth = "build/revc/scu_slice/synth.v"
def = "build/revc/scu_slice/final.def"
gds = "build/revc/scu_slice/final.gds"

# The start is the base with spares. The fix reissues metal masks only, so every cell stays as and
# where it is in the base, and the clock tree, pins and outline are kept.
[frozen]
start = "build/spares/scu_slice/final.def"
keep = ["base_layers", "clock_tree", "outline", "pins", "pin_order"]

# A metal-only fix adds, moves and removes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/scu_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_slice_fast.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Spine ports, as the grade's SDC derives them from revision B's wire: 400 ps in, 450 ps out
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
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
