include = "signoff/dcmb.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The flow's build folder; another build is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dcmb.v"
def = "$flow/finish/dcmb.def"
gds = "$flow/finish/dcmb.gds"

# Scan chain ends in both modes, half a core cycle as the SDC derives
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

# Shift mode keeps the functional budgets in absolute time
[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

[[timing.port]]
name = ["dm_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.586]
output_ns = [0.0, 0.586]

[[mode]]
name = "func"
sdc = ["constraints/dcmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmb_shift.sdc"]

# IR feed points: the chip grid reaches each M9 strap where it crosses every
# other M8 strap of its net, about one point per 43 x 86 um. They follow the
# outline fixed at RTL freeze and move with it.
[power]
sources.VDD = [["M9", 14.0, 57.2], ["M9", 57.2, 57.2], ["M9", 100.4, 57.2], ["M9", 143.6, 57.2], ["M9", 186.8, 57.2], ["M9", 230.0, 57.2], ["M9", 273.2, 57.2], ["M9", 316.4, 57.2], ["M9", 14.0, 143.6], ["M9", 57.2, 143.6], ["M9", 100.4, 143.6], ["M9", 143.6, 143.6], ["M9", 186.8, 143.6], ["M9", 230.0, 143.6], ["M9", 273.2, 143.6], ["M9", 316.4, 143.6]]
sources.VSS = [["M9", 10.8, 54.0], ["M9", 54.0, 54.0], ["M9", 97.2, 54.0], ["M9", 140.4, 54.0], ["M9", 183.6, 54.0], ["M9", 226.8, 54.0], ["M9", 270.0, 54.0], ["M9", 313.2, 54.0], ["M9", 10.8, 140.4], ["M9", 54.0, 140.4], ["M9", 97.2, 140.4], ["M9", 140.4, 140.4], ["M9", 183.6, 140.4], ["M9", 226.8, 140.4], ["M9", 270.0, 140.4], ["M9", 313.2, 140.4]]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous at the block edge, taken by the two-flop synchronizer of dcmb_reset_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset pin, asynchronous at the block edge, taken by the two-flop synchronizer of dcmb_reset_sync on axi_clk"

# The register port takes AXI4-Lite's PROT bits and ignores them.
[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot"]
reason = "AXI4-Lite PROT inputs are ignored, as the interface specification states"
