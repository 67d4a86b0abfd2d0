# Issue tile sign-off
include = "signoff/iq_tile.limits.toml"
design = "designs/iq_tile.json"

[files]
synth = "build/synth/iq_tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iq_tile.capture.sdc"]

# Payload SRAM, simulated in the top's testbench around the tile
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Spine interface budgets
# The spine drives every input from a register, so the tile keeps 250 ps of the core period
# from pin to flop. Outputs into the column's registers leave the tile 500 ps, and the wakeup
# masks, which cross the spine unregistered, 250 ps. In shift the spine runs on phase 4,
# 2 ns from the nearest pair phase, which moves each budget out by 8 ns.
[[timing.port]]
name = ["in_*", "clr_*", "wake_in_*", "miss_*", "fill_*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["in_*", "clr_*", "wake_in_*", "miss_*", "fill_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["rst", "load_pipe"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst", "load_pipe"]
modes = ["shift"]
input_ns = [0.0, 8.4]

[[timing.port]]
name = ["iss_*", "wake_out_valid", "wake_out_tag*", "free_*", "credit_valid", "idle"]
modes = ["func", "capture"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["iss_*", "wake_out_valid", "wake_out_tag*", "free_*", "credit_valid", "idle"]
modes = ["shift"]
output_ns = [0.0, 8.75]

[[timing.port]]
name = ["wake_out_mask*", "wake_out_own"]
modes = ["func", "capture"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["wake_out_mask*", "wake_out_own"]
modes = ["shift"]
output_ns = [0.0, 9.0]

# Scan port budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 9.0]

# Outside driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Load ownership on wakeup lanes
[[allow]]
what = "unread_input"
names = ["wake_in_own[0]", "wake_in_own[1]", "wake_in_own[2]", "wake_in_own[4]", "wake_in_own[5]", "wake_in_own[6]"]
reason = "only tiles 3 and 7 issue loads, so only wakeup lanes 3 and 7 can carry a load's own bin and the tile reads just those two"
