include = ["signoff/dcmb.limits.toml", "signoff/dcmb_block.toml", "signoff/dcmb_feeds.toml"]
name = "dcmb_eco"

# Release 1.1: the patched copy of the design (make eco-copy) and the ECO
# stage on release 1.0's recovered layout
design = "build/eco_saturated/design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/eco_synth/dcmb.v"
def = "$flow/eco_saturated/dcmb.def"
gds = "$flow/eco_saturated/dcmb.gds"

# The ECO keeps what it need not change. Logic and netlist change by the
# patch, clock_tree gains the new flops as sinks on existing leaves, and
# the metal changes where the new cells are wired, so netlist, logic and
# base_layers are not kept.
[frozen]
start = "$flow/recover/dcmb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_slicer.output_clamped*", "u_regs.decode_select*11*", "u_regs.saturated*"]
reason = "the 18 new flops join existing clock leaves as new sinks"
