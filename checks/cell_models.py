#!/usr/bin/env python3
"""Kit cell models under the LVT and SLVT names"""

import os
import re
import sys
from pathlib import Path

# The kit ships Verilog for its RVT cells only. The other flavors behave
# the same, so their models are the RVT text with the cell names changed.
# The shared primitives stay in the RVT files alone.
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def main():
    if len(sys.argv) != 2 or "FLOW_HOME" not in os.environ:
        print("cell_models ERROR usage: FLOW_HOME=... cell_models.py OUT_DIR")
        return 2
    source_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)

    listing = []
    for name in MODEL_FILES:
        path = source_dir / name
        if not path.is_file():
            print(f"cell_models ERROR {path}: no such file")
            return 2
        listing.append(str(path))
        text = path.read_text()
        cells = text.count("_ASAP7_75t_R")
        if cells == 0:
            print(f"cell_models ERROR {path}: no RVT cell")
            return 2
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavor in ("L", "SL"):
            target = out_dir / name.replace("_RVT_", f"_{flavor}VT_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            listing.append(str(target))

    (out_dir / "cells.f").write_text("\n".join(listing) + "\n")
    print(f"cell_models files={len(listing)} list={out_dir / 'cells.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
