include = "signoff/dcmb.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/dcmb.v"
def = "build/flow/finish/dcmb.def"
gds = "build/flow/finish/dcmb.gds"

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

# In shift the scan mux of every synchronizer flop selects SI, so the reset
# pins reach no register there.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_en selects SI at each synchronizer flop in shift, so neither reset pin reaches a register; the tester holds both steady while it shifts"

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
