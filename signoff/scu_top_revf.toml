# scu_top, revision F: ECO D on revision A's routed top, with revision A's slices
include = "signoff/scu_top.limits.toml"
design = "designs/scu_top_revf.json"
patience = 2

[files]
synth = "build/revf/scu_top/synth.v"
def = "build/revf/scu_top/final.def"
gds = "build/revf/scu_top/final.gds"

# The ECO's start is revision A's final top. M8 and M9 and the vias V7 and V8 carry only the power
# grid, so they are held whole. M1 to M7 carry signal wires as well. ECO D adds no flop.
[frozen]
start = "build/scu_top/final.def"
keep = ["outline", "pins", "pin_order", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# The specification allows 150 cells added or moved at the top. A goal bounds one figure or a
# formula of figures, so the sum is bounded here and again by the ECO stage's own stop.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 150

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

# The slave treats NONSEQ and SEQ transfers alike, so only htrans[1] (a transfer is asked for) is read.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike, so htrans[0] is not read"

# Register bridge: a four-phase request and acknowledge, each level through a two-flop synchronizer,
# with the address, write data and read data held stable while the other side samples them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_reg_bridge.ack"]
reason = "request and acknowledge levels of the bridge's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["u_reset_pipe.reset_stage1"]
reason = "the registered geo_clk reset, synchronized into fab_clk so that a pending access ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_addr", "u_ahb_slave.hold_wdata", "u_ahb_slave.hold_write"]
reason = "held in fab_clk registers from the rise of the request until its acknowledge has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ack_rdata", "u_reg_bridge.ack_error"]
reason = "held in geo_clk registers from the rise of the acknowledge until the request has fallen"

# Supply bumps, each rail every 50 um in x and y, with the two rails 25 um apart in x. Each bump
# is a 16 um pad over one M9 strap of its rail and feeds it at three points under the pad. The
# power grid puts the VDD straps at 9.28 um plus multiples of 25 um and each VSS strap 3.2 um west
# of a VDD strap.
[power]
sources.VDD = [
    ["M9", 9.28, 19.0], ["M9", 9.28, 25.0], ["M9", 9.28, 31.0], ["M9", 59.28, 19.0], ["M9", 59.28, 25.0], ["M9", 59.28, 31.0],
    ["M9", 109.28, 19.0], ["M9", 109.28, 25.0], ["M9", 109.28, 31.0], ["M9", 159.28, 19.0], ["M9", 159.28, 25.0], ["M9", 159.28, 31.0],
    ["M9", 209.28, 19.0], ["M9", 209.28, 25.0], ["M9", 209.28, 31.0], ["M9", 259.28, 19.0], ["M9", 259.28, 25.0], ["M9", 259.28, 31.0],
    ["M9", 309.28, 19.0], ["M9", 309.28, 25.0], ["M9", 309.28, 31.0], ["M9", 359.28, 19.0], ["M9", 359.28, 25.0], ["M9", 359.28, 31.0],
    ["M9", 409.28, 19.0], ["M9", 409.28, 25.0], ["M9", 409.28, 31.0], ["M9", 459.28, 19.0], ["M9", 459.28, 25.0], ["M9", 459.28, 31.0],
    ["M9", 509.28, 19.0], ["M9", 509.28, 25.0], ["M9", 509.28, 31.0], ["M9", 9.28, 69.0], ["M9", 9.28, 75.0], ["M9", 9.28, 81.0],
    ["M9", 59.28, 69.0], ["M9", 59.28, 75.0], ["M9", 59.28, 81.0], ["M9", 109.28, 69.0], ["M9", 109.28, 75.0], ["M9", 109.28, 81.0],
    ["M9", 159.28, 69.0], ["M9", 159.28, 75.0], ["M9", 159.28, 81.0], ["M9", 209.28, 69.0], ["M9", 209.28, 75.0], ["M9", 209.28, 81.0],
    ["M9", 259.28, 69.0], ["M9", 259.28, 75.0], ["M9", 259.28, 81.0], ["M9", 309.28, 69.0], ["M9", 309.28, 75.0], ["M9", 309.28, 81.0],
    ["M9", 359.28, 69.0], ["M9", 359.28, 75.0], ["M9", 359.28, 81.0], ["M9", 409.28, 69.0], ["M9", 409.28, 75.0], ["M9", 409.28, 81.0],
    ["M9", 459.28, 69.0], ["M9", 459.28, 75.0], ["M9", 459.28, 81.0], ["M9", 509.28, 69.0], ["M9", 509.28, 75.0], ["M9", 509.28, 81.0],
    ["M9", 9.28, 119.0], ["M9", 9.28, 125.0], ["M9", 9.28, 131.0], ["M9", 59.28, 119.0], ["M9", 59.28, 125.0], ["M9", 59.28, 131.0],
    ["M9", 109.28, 119.0], ["M9", 109.28, 125.0], ["M9", 109.28, 131.0], ["M9", 159.28, 119.0], ["M9", 159.28, 125.0], ["M9", 159.28, 131.0],
    ["M9", 209.28, 119.0], ["M9", 209.28, 125.0], ["M9", 209.28, 131.0], ["M9", 259.28, 119.0], ["M9", 259.28, 125.0], ["M9", 259.28, 131.0],
    ["M9", 309.28, 119.0], ["M9", 309.28, 125.0], ["M9", 309.28, 131.0], ["M9", 359.28, 119.0], ["M9", 359.28, 125.0], ["M9", 359.28, 131.0],
    ["M9", 409.28, 119.0], ["M9", 409.28, 125.0], ["M9", 409.28, 131.0], ["M9", 459.28, 119.0], ["M9", 459.28, 125.0], ["M9", 459.28, 131.0],
    ["M9", 509.28, 119.0], ["M9", 509.28, 125.0], ["M9", 509.28, 131.0], ["M9", 9.28, 169.0], ["M9", 9.28, 175.0], ["M9", 9.28, 181.0],
    ["M9", 59.28, 169.0], ["M9", 59.28, 175.0], ["M9", 59.28, 181.0], ["M9", 109.28, 169.0], ["M9", 109.28, 175.0], ["M9", 109.28, 181.0],
    ["M9", 159.28, 169.0], ["M9", 159.28, 175.0], ["M9", 159.28, 181.0], ["M9", 209.28, 169.0], ["M9", 209.28, 175.0], ["M9", 209.28, 181.0],
    ["M9", 259.28, 169.0], ["M9", 259.28, 175.0], ["M9", 259.28, 181.0], ["M9", 309.28, 169.0], ["M9", 309.28, 175.0], ["M9", 309.28, 181.0],
    ["M9", 359.28, 169.0], ["M9", 359.28, 175.0], ["M9", 359.28, 181.0], ["M9", 409.28, 169.0], ["M9", 409.28, 175.0], ["M9", 409.28, 181.0],
    ["M9", 459.28, 169.0], ["M9", 459.28, 175.0], ["M9", 459.28, 181.0], ["M9", 509.28, 169.0], ["M9", 509.28, 175.0], ["M9", 509.28, 181.0],
]
sources.VSS = [
    ["M9", 31.08, 19.0], ["M9", 31.08, 25.0], ["M9", 31.08, 31.0], ["M9", 81.08, 19.0], ["M9", 81.08, 25.0], ["M9", 81.08, 31.0],
    ["M9", 131.08, 19.0], ["M9", 131.08, 25.0], ["M9", 131.08, 31.0], ["M9", 181.08, 19.0], ["M9", 181.08, 25.0], ["M9", 181.08, 31.0],
    ["M9", 231.08, 19.0], ["M9", 231.08, 25.0], ["M9", 231.08, 31.0], ["M9", 281.08, 19.0], ["M9", 281.08, 25.0], ["M9", 281.08, 31.0],
    ["M9", 331.08, 19.0], ["M9", 331.08, 25.0], ["M9", 331.08, 31.0], ["M9", 381.08, 19.0], ["M9", 381.08, 25.0], ["M9", 381.08, 31.0],
    ["M9", 431.08, 19.0], ["M9", 431.08, 25.0], ["M9", 431.08, 31.0], ["M9", 481.08, 19.0], ["M9", 481.08, 25.0], ["M9", 481.08, 31.0],
    ["M9", 531.08, 19.0], ["M9", 531.08, 25.0], ["M9", 531.08, 31.0], ["M9", 31.08, 69.0], ["M9", 31.08, 75.0], ["M9", 31.08, 81.0],
    ["M9", 81.08, 69.0], ["M9", 81.08, 75.0], ["M9", 81.08, 81.0], ["M9", 131.08, 69.0], ["M9", 131.08, 75.0], ["M9", 131.08, 81.0],
    ["M9", 181.08, 69.0], ["M9", 181.08, 75.0], ["M9", 181.08, 81.0], ["M9", 231.08, 69.0], ["M9", 231.08, 75.0], ["M9", 231.08, 81.0],
    ["M9", 281.08, 69.0], ["M9", 281.08, 75.0], ["M9", 281.08, 81.0], ["M9", 331.08, 69.0], ["M9", 331.08, 75.0], ["M9", 331.08, 81.0],
    ["M9", 381.08, 69.0], ["M9", 381.08, 75.0], ["M9", 381.08, 81.0], ["M9", 431.08, 69.0], ["M9", 431.08, 75.0], ["M9", 431.08, 81.0],
    ["M9", 481.08, 69.0], ["M9", 481.08, 75.0], ["M9", 481.08, 81.0], ["M9", 531.08, 69.0], ["M9", 531.08, 75.0], ["M9", 531.08, 81.0],
    ["M9", 31.08, 119.0], ["M9", 31.08, 125.0], ["M9", 31.08, 131.0], ["M9", 81.08, 119.0], ["M9", 81.08, 125.0], ["M9", 81.08, 131.0],
    ["M9", 131.08, 119.0], ["M9", 131.08, 125.0], ["M9", 131.08, 131.0], ["M9", 181.08, 119.0], ["M9", 181.08, 125.0], ["M9", 181.08, 131.0],
    ["M9", 231.08, 119.0], ["M9", 231.08, 125.0], ["M9", 231.08, 131.0], ["M9", 281.08, 119.0], ["M9", 281.08, 125.0], ["M9", 281.08, 131.0],
    ["M9", 331.08, 119.0], ["M9", 331.08, 125.0], ["M9", 331.08, 131.0], ["M9", 381.08, 119.0], ["M9", 381.08, 125.0], ["M9", 381.08, 131.0],
    ["M9", 431.08, 119.0], ["M9", 431.08, 125.0], ["M9", 431.08, 131.0], ["M9", 481.08, 119.0], ["M9", 481.08, 125.0], ["M9", 481.08, 131.0],
    ["M9", 531.08, 119.0], ["M9", 531.08, 125.0], ["M9", 531.08, 131.0], ["M9", 31.08, 169.0], ["M9", 31.08, 175.0], ["M9", 31.08, 181.0],
    ["M9", 81.08, 169.0], ["M9", 81.08, 175.0], ["M9", 81.08, 181.0], ["M9", 131.08, 169.0], ["M9", 131.08, 175.0], ["M9", 131.08, 181.0],
    ["M9", 181.08, 169.0], ["M9", 181.08, 175.0], ["M9", 181.08, 181.0], ["M9", 231.08, 169.0], ["M9", 231.08, 175.0], ["M9", 231.08, 181.0],
    ["M9", 281.08, 169.0], ["M9", 281.08, 175.0], ["M9", 281.08, 181.0], ["M9", 331.08, 169.0], ["M9", 331.08, 175.0], ["M9", 331.08, 181.0],
    ["M9", 381.08, 169.0], ["M9", 381.08, 175.0], ["M9", 381.08, 181.0], ["M9", 431.08, 169.0], ["M9", 431.08, 175.0], ["M9", 431.08, 181.0],
    ["M9", 481.08, 169.0], ["M9", 481.08, 175.0], ["M9", 481.08, 181.0], ["M9", 531.08, 169.0], ["M9", 531.08, 175.0], ["M9", 531.08, 181.0],
]

# Hold arms of registers behind clock gates, reached only in scan shift
[[coverage.exclude]]
module = "scu_bitmask_writer"
text = ["else if (beat_valid)"]
reason = "the word register's gated clock ticks only with beat_valid or reset while scan_en is 0"

[[coverage.exclude]]
module = "scu_slice_regs"
text = ["else if (write)", "else if (load)"]
reason = "the programmed and active sets' gated clocks tick only with their write or load, or reset, while scan_en is 0"
