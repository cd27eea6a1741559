include = ["signoff/chan_512.limits.toml", "signoff/chan_512.power.toml"]
design = "designs/chan_512.json"

# The layout's flow variant; the power recovery experiment names its own.
[vars]
variant = "512"

[files]
synth = "build/synth_512/chan.v"
def = "build/flow/results/asap7/chan/$variant/6_final.def"
gds = "build/flow/results/asap7/chan/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chan_512_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chan_512_shift.sdc"]

# Port environment of every port in both modes, from the specification
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In scan shift the functional ports keep their budgets, on scan_clk.
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 1.88]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 0.425]

# Scan chain ends: a quarter of the period on scan_clk in shift, and on
# clk_core in func, where scan_en keeps every scan flop on its functional input
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]

# SRAMs, with our own models (the kit's register-file models have other ports)
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a clock branch and behind each divider flop"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets of the datapath and of the register port, each into a two-flop synchronizer"

# Register port between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "request level from clk_cfg into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done"]
reason = "done level from clk_core back into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_we", "u_regs.held_addr", "u_regs.held_wdata"]
reason = "access words held in clk_cfg from the request until the acknowledge, taken in clk_core once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held in clk_core from done until the request falls, taken in clk_cfg once done has passed its synchronizer"

# The review faults of the window adjustment are planted by the released
# configuration (signoff/chan.toml): they patch the released timing loop, which
# the derivative's copy takes unchanged.
