include = ["signoff/dcmb8.limits.toml", "signoff/dcmb_block.toml"]
name = "dcmb8"

# The one-lane derivative, from its own patched copy of the design
design = "build/dcmb8/design.json"

# The level's build folder and the stage whose layout is judged; the
# recovered layout is handed off, the finished one is judged with
# -D stage=finish
[vars]
flow = "build/flow8"
stage = "recover"

[files]
synth = "$flow/synth/dcmb.v"
def = "$flow/$stage/dcmb.def"
gds = "$flow/$stage/dcmb.gds"

# The ECO stages after finish add hold buffers and change Vt flavors only:
# the judged layout is held to the finished one
[frozen]
start = "$flow/finish/dcmb.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# Outline fixed before the first placement: the row of six weight macros
# sets the core at 257.85 x 161.19 um (1.6:1, 59.4% starting utilization),
# die 262.17 x 165.51 um
[[goal]]
figure = "die_area_um2"
max = 43391.8

# IR feed points, by dcmb's rule at this outline: every M9 strap is fed
# every 50 um, on four rows from y = 9 um. VDD's 23 straps stand from
# x = 14.4 um and VSS's 24 from x = 10.8 um, every 10.8 um.
[power]
sources.VDD = [
  ["M9", 14.4, 9.0], ["M9", 25.2, 9.0], ["M9", 36.0, 9.0], ["M9", 46.8, 9.0], ["M9", 57.6, 9.0], ["M9", 68.4, 9.0], ["M9", 79.2, 9.0], ["M9", 90.0, 9.0], ["M9", 100.8, 9.0], ["M9", 111.6, 9.0], ["M9", 122.4, 9.0], ["M9", 133.2, 9.0], ["M9", 144.0, 9.0], ["M9", 154.8, 9.0], ["M9", 165.6, 9.0], ["M9", 176.4, 9.0], ["M9", 187.2, 9.0], ["M9", 198.0, 9.0], ["M9", 208.8, 9.0], ["M9", 219.6, 9.0], ["M9", 230.4, 9.0], ["M9", 241.2, 9.0], ["M9", 252.0, 9.0],
  ["M9", 14.4, 59.0], ["M9", 25.2, 59.0], ["M9", 36.0, 59.0], ["M9", 46.8, 59.0], ["M9", 57.6, 59.0], ["M9", 68.4, 59.0], ["M9", 79.2, 59.0], ["M9", 90.0, 59.0], ["M9", 100.8, 59.0], ["M9", 111.6, 59.0], ["M9", 122.4, 59.0], ["M9", 133.2, 59.0], ["M9", 144.0, 59.0], ["M9", 154.8, 59.0], ["M9", 165.6, 59.0], ["M9", 176.4, 59.0], ["M9", 187.2, 59.0], ["M9", 198.0, 59.0], ["M9", 208.8, 59.0], ["M9", 219.6, 59.0], ["M9", 230.4, 59.0], ["M9", 241.2, 59.0], ["M9", 252.0, 59.0],
  ["M9", 14.4, 109.0], ["M9", 25.2, 109.0], ["M9", 36.0, 109.0], ["M9", 46.8, 109.0], ["M9", 57.6, 109.0], ["M9", 68.4, 109.0], ["M9", 79.2, 109.0], ["M9", 90.0, 109.0], ["M9", 100.8, 109.0], ["M9", 111.6, 109.0], ["M9", 122.4, 109.0], ["M9", 133.2, 109.0], ["M9", 144.0, 109.0], ["M9", 154.8, 109.0], ["M9", 165.6, 109.0], ["M9", 176.4, 109.0], ["M9", 187.2, 109.0], ["M9", 198.0, 109.0], ["M9", 208.8, 109.0], ["M9", 219.6, 109.0], ["M9", 230.4, 109.0], ["M9", 241.2, 109.0], ["M9", 252.0, 109.0],
  ["M9", 14.4, 159.0], ["M9", 25.2, 159.0], ["M9", 36.0, 159.0], ["M9", 46.8, 159.0], ["M9", 57.6, 159.0], ["M9", 68.4, 159.0], ["M9", 79.2, 159.0], ["M9", 90.0, 159.0], ["M9", 100.8, 159.0], ["M9", 111.6, 159.0], ["M9", 122.4, 159.0], ["M9", 133.2, 159.0], ["M9", 144.0, 159.0], ["M9", 154.8, 159.0], ["M9", 165.6, 159.0], ["M9", 176.4, 159.0], ["M9", 187.2, 159.0], ["M9", 198.0, 159.0], ["M9", 208.8, 159.0], ["M9", 219.6, 159.0], ["M9", 230.4, 159.0], ["M9", 241.2, 159.0], ["M9", 252.0, 159.0],
]
sources.VSS = [
  ["M9", 10.8, 9.0], ["M9", 21.6, 9.0], ["M9", 32.4, 9.0], ["M9", 43.2, 9.0], ["M9", 54.0, 9.0], ["M9", 64.8, 9.0], ["M9", 75.6, 9.0], ["M9", 86.4, 9.0], ["M9", 97.2, 9.0], ["M9", 108.0, 9.0], ["M9", 118.8, 9.0], ["M9", 129.6, 9.0], ["M9", 140.4, 9.0], ["M9", 151.2, 9.0], ["M9", 162.0, 9.0], ["M9", 172.8, 9.0], ["M9", 183.6, 9.0], ["M9", 194.4, 9.0], ["M9", 205.2, 9.0], ["M9", 216.0, 9.0], ["M9", 226.8, 9.0], ["M9", 237.6, 9.0], ["M9", 248.4, 9.0], ["M9", 259.2, 9.0],
  ["M9", 10.8, 59.0], ["M9", 21.6, 59.0], ["M9", 32.4, 59.0], ["M9", 43.2, 59.0], ["M9", 54.0, 59.0], ["M9", 64.8, 59.0], ["M9", 75.6, 59.0], ["M9", 86.4, 59.0], ["M9", 97.2, 59.0], ["M9", 108.0, 59.0], ["M9", 118.8, 59.0], ["M9", 129.6, 59.0], ["M9", 140.4, 59.0], ["M9", 151.2, 59.0], ["M9", 162.0, 59.0], ["M9", 172.8, 59.0], ["M9", 183.6, 59.0], ["M9", 194.4, 59.0], ["M9", 205.2, 59.0], ["M9", 216.0, 59.0], ["M9", 226.8, 59.0], ["M9", 237.6, 59.0], ["M9", 248.4, 59.0], ["M9", 259.2, 59.0],
  ["M9", 10.8, 109.0], ["M9", 21.6, 109.0], ["M9", 32.4, 109.0], ["M9", 43.2, 109.0], ["M9", 54.0, 109.0], ["M9", 64.8, 109.0], ["M9", 75.6, 109.0], ["M9", 86.4, 109.0], ["M9", 97.2, 109.0], ["M9", 108.0, 109.0], ["M9", 118.8, 109.0], ["M9", 129.6, 109.0], ["M9", 140.4, 109.0], ["M9", 151.2, 109.0], ["M9", 162.0, 109.0], ["M9", 172.8, 109.0], ["M9", 183.6, 109.0], ["M9", 194.4, 109.0], ["M9", 205.2, 109.0], ["M9", 216.0, 109.0], ["M9", 226.8, 109.0], ["M9", 237.6, 109.0], ["M9", 248.4, 109.0], ["M9", 259.2, 109.0],
  ["M9", 10.8, 159.0], ["M9", 21.6, 159.0], ["M9", 32.4, 159.0], ["M9", 43.2, 159.0], ["M9", 54.0, 159.0], ["M9", 64.8, 159.0], ["M9", 75.6, 159.0], ["M9", 86.4, 159.0], ["M9", 97.2, 159.0], ["M9", 108.0, 159.0], ["M9", 118.8, 159.0], ["M9", 129.6, 159.0], ["M9", 140.4, 159.0], ["M9", 151.2, 159.0], ["M9", 162.0, 159.0], ["M9", 172.8, 159.0], ["M9", 183.6, 159.0], ["M9", 194.4, 159.0], ["M9", 205.2, 159.0], ["M9", 216.0, 159.0], ["M9", 226.8, 159.0], ["M9", 237.6, 159.0], ["M9", 248.4, 159.0], ["M9", 259.2, 159.0],
]
