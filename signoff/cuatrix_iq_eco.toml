include = "signoff/cuatrix_iq_eco.limits.toml"
design = "design.json"
# The timing sessions at SS of 129,000 cells came within a few minutes of the
# default time-outs on a busy machine (s04), so every tool gets twice as long.
patience = 2

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$flow/results/1_synth.v"
def = "$eco/results/6_final.def"
gds = "$eco/results/6_final.gds"

# Extraction on the updated kit's rules, with 12% more wire capacitance on M2
# to M5 and 8% more on M6 and M7
[[corner]]
name = "SS"
rcx = "$eco/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$eco/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$eco/kit/asap7/rcx_patterns.rules"

[frozen]
start = "$flow/results/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "placement is not kept: the 6,906 BUFx2 and HB1xp67 cells grow by a site as BUFx3 and HB2xp67, and they are legalized with every other start cell held, so they leave their start places (752 of them by more than a row), and routed repair resizes and moves more"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

# Shift mode leaves scan_en free, so the synchronizers' first stages take
# the reset inputs there as well.
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "asynchronous reset inputs, each synchronized in its own domain, also reached in shift mode with scan_en free"

# Scan ports carry no functional data; in func mode they are held to a half
# period so that the sign-off port rule has an entry for them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack", "u_regs.reset_q"]
reason = "four-phase request and acknowledge, and the clk domain's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_wdata", "u_regs.held_write", "u_regs.read_data"]
reason = "held stable from before the request rises until the acknowledge has fallen, and read only behind the synchronized request or acknowledge"
