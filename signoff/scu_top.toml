# scu_top, revision A
include = "signoff/scu_top.limits.toml"
design = "designs/scu_top.json"

[files]
synth = "build/scu_top/synth.v"
def = "build/scu_top/final.def"
gds = "build/scu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "scu_slice"
lef = "build/scu_slice/scu_slice.lef"
gds = "build/scu_slice/final.gds"
lib = { slow = "build/scu_slice/scu_slice_ss.lib", typical = "build/scu_slice/scu_slice_tt.lib", fast = "build/scu_slice/scu_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first global placement"
