include = ["signoff/dcmb.limits.toml", "signoff/dcmb_block.toml", "signoff/dcmb_feeds.toml"]
design = "design.json"

# The flow's build folder and the stage whose layout is judged; another
# build is judged with -D flow=FOLDER, the hold ECO's layout with
# -D stage=eco and the recovered layout, which is handed off, with
# -D stage=recover
[vars]
flow = "build/flow"
stage = "finish"

[files]
synth = "$flow/synth/dcmb.v"
def = "$flow/$stage/dcmb.def"
gds = "$flow/$stage/dcmb.gds"

# The ECO stages after finish add hold buffers and change Vt flavors only:
# the judged layout is held to the finished one
[frozen]
start = "$flow/finish/dcmb.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

