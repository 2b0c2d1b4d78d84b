# What the levels and releases share: clocks, port budgets, modes,
# macros, scan, crossings and allowed exceptions. The power feeds follow
# each level's outline and stand in its own files.

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# Scan chain ends in both modes, at least half a core cycle; the SDC gives
# the AXI chain's ends half an axi_clk cycle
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
