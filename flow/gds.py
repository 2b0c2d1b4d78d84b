# GDS of the routed block with the kit's cell layouts

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeregfile_128x64.lef",
]
gds_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")
]

# The kit ships no layout of its fake memories, so their cells stay empty.
allowed_empty = re.compile(r"fakeram.*|fakeregfile.*")

# Layer map and reader options from the kit's technology. Its LEF paths
# count from the DEF's folder, so they are replaced by absolute ones, or the
# vias of the wiring would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lef_files]

# KLayout sets routed and out from -rd routed=BLOCK.def -rd out=BLOCK.gds
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# Cell views from the kit's GDS in place of the LEF abstracts. The via
# cells that the DEF reader made keep their geometry.
library_cell = re.compile(r".*_ASAP7_75t_(R|L|SL)|fakeram.*|fakeregfile.*")
abstracts = {}
for cell in layout.each_cell():
    if library_cell.fullmatch(cell.name):
        abstracts[cell.name] = cell
        cell.clear()

for path in gds_files:
    layout.read(path)

empty = [name for name, cell in abstracts.items() if cell.is_empty() and not allowed_empty.fullmatch(name)]
if empty:
    sys.stderr.write(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}\n")
    sys.exit(1)

# Unused kit cells dropped
top_index = top.cell_index()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_index:
        cell.prune_cell()

layout.write(out)
print(f"gds: {out} from {routed}, {len(abstracts)} cell views, top {top.name}")
