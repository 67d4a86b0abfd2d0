# Baroque-IQ block sign-off after the spare-cell ECO of release 2.1
include = ["signoff/baroque_iq.limits.toml", "signoff/baroque_iq.bumps.toml"]
design = "build/eco/src/design.json"

# Folders of the hardened tile's views, of the released block and of the ECO's block
[vars]
tile_views = "build/tile"
release_build = "build/top"
top_build = "build/eco/top"

# The committed feed points equal those made from the final layout
[[rebuilt]]
committed = "signoff/baroque_iq.bumps.toml"
built = "$top_build/bumps.toml"

[files]
synth = "build/eco/synth/baroque_iq/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# Metal layers alone change: the released cells, fill included, stay as they are
[frozen]
start = "$release_build/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "release 2.1 is made on release 2.0's routed block by rewiring its spare cells in the metal layers"

# Targets of the ECO, from the specification's section on release 2.1
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# Modes
[[mode]]
name = "func"
sdc = ["constraints/baroque_iq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baroque_iq.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/baroque_iq.capture.sdc"]

# Payload SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Issue tiles, hardened once
[[macro]]
name = "iq_tile"
lef = "$tile_views/iq_tile.lef"
gds = "$tile_views/final.gds"
lib = { slow = "$tile_views/iq_tile_ss.lib", fast = "$tile_views/iq_tile_ff.lib", typical = "$tile_views/iq_tile_tt.lib" }

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "the interface ignores APB4 protection, because the block has no secure or privileged register"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
  "apb_pwdata[4]", "apb_pwdata[5]",
  "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]"]
reason = "the writable fields are bit 0 of MBIST_CONTROL and ERROR_STATUS and bits 3:0 of DISPATCH_THROTTLE, so only apb_pwdata[3:0] and their byte strobe apb_pstrb[0] are read"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset enters only u_reset_sync_core, two flops on the spine clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "the APB reset enters only u_reset_sync_apb, two flops on the APB clock"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_q*"]
reason = "the APB request reaches the core domain through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_q*"]
reason = "the core acknowledge reaches the APB domain through u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_core.u_sync.stage2_q*", "core_reset_delayed_q*"]
reason = "the core reset state reaches the APB domain through u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_select_q*", "u_apb_regs.command_write_q*", "u_apb_regs.command_bit_q*",
  "u_apb_regs.command_data_q*", "u_apb_regs.command_strobe_q*"]
reason = "the command is held from the request until the acknowledge returns, and the core reads it only behind u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ack_data_q*", "u_apb_regs.ack_error_q*"]
reason = "the answer is held from the acknowledge until the request falls, and the APB side reads it only behind u_ack_sync"

# Core port budgets beyond the specification's
[[timing.port]]
name = ["disp_ready"]
modes = ["func", "capture", "shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rel_*"]
modes = ["func", "capture", "shift"]
output_ns = [0.0, 0.625]

# The APB domain runs on clk in capture
[[timing.port]]
name = ["apb_*"]
modes = ["capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.625]

# Shift-mode budgets, against phase 4
[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lp_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["iss_*"]
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.3]

# Scan port budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Outside driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
