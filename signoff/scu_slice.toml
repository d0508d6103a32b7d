# scu_slice, revision A
include = "signoff/scu_slice.limits.toml"
design = "designs/scu_slice.json"

[files]
synth = "build/scu_slice/synth.v"
def = "build/scu_slice/final.def"
gds = "build/scu_slice/final.gds"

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
