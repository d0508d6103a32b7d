# scu_slice, the grade's base with spare cells: release 1.1's routed slice with spares and their tie
# cells on free sites, filled again
include = "signoff/scu_slice_fast.limits.toml"
design = "designs/scu_slice_fast.json"

[files]
synth = "build/fast/scu_slice/synth.v"
def = "build/spares/scu_slice/final.def"
gds = "build/spares/scu_slice/final.gds"

# The start is release 1.1's final slice. Only the spares, their tie cells and the fillers that
# made room for them differ (sign-off does not count fill), and the only new nets are the tie nets.
[frozen]
start = "build/fast/scu_slice/final.def"
keep = ["netlist", "placement", "clock_tree", "outline", "pins", "pin_order"]
except = ["spare_*"]
reason = "the spare stage adds the spare cells, their tie cells (spare_tie_*) and the tie nets (spare_low_*); the spare flops are new registers whose clock pins are tied, so no cell of the tree changes"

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
