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

# Every slice register holds at most 24 bits (coordinate codes and 16.8 texel scales), so the
# register bus's top byte goes no further than the input register, whose bits synthesis removes.
[[allow]]
what = "unread_input"
names = ["cf_wdata[24]", "cf_wdata[25]", "cf_wdata[26]", "cf_wdata[27]",
         "cf_wdata[28]", "cf_wdata[29]", "cf_wdata[30]", "cf_wdata[31]"]
reason = "slice registers are at most 24 bits wide, so cf_wdata[31:24] is written to none of them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
