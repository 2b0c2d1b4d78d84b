#!/usr/bin/env python3
"""Cell and macro area of a DEF over its core area, with a bar on the utilization."""

import argparse
import sys
import tempfile
from pathlib import Path

from layout import InputError, default_lefs, read_def, read_lefs, scratch_folder, selftest_case


def areas(design, masters, sites):
    units = design["units"]
    if not design["rows"]:
        raise InputError("no ROW in the DEF, so no core area")

    # Core area from the row bounding box
    left = bottom = right = top = None
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in sites or sites[site] is None:
            raise InputError(f"row site {site} is in no LEF")
        width, height = (round(size * units) for size in sites[site])
        row_right = x + (across - 1) * step_x + width
        row_top = y + (up - 1) * step_y + height
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    core = (right - left) * (top - bottom) / units ** 2

    # Fill and decap are left out, so that the figure means the same before
    # and after filling. Taps and tie cells count as cells.
    cells = macros = 0.0
    for name, master, status in design["components"]:
        if master not in masters:
            raise InputError(f"{name}: master {master} is in no LEF")
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif master.startswith(("FILLER", "DECAP")):
            continue
        else:
            cells += width * height
    return core, cells, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="placed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cell LEFs and the design's macros)")
    parser.add_argument("--min", type=float, help="lowest utilization in percent")
    parser.add_argument("--max", type=float, help="highest utilization in percent")
    parser.add_argument("--report-only", action="store_true", help="print the figures without a bar")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.design:
        parser.error("a DEF is needed")
    if args.min is None and args.max is None and not args.report_only:
        parser.error("give --min, --max or --report-only")

    try:
        masters, sites = read_lefs(args.lef or default_lefs())
        core, cells, macros = areas(read_def(args.design), masters, sites)
    except (InputError, OSError, ValueError) as error:
        print(f"utilization ERROR {error}")
        return 2
    if core <= macros:
        print(f"utilization ERROR core area {core:.1f} um2 is not larger than the macros' {macros:.1f} um2")
        return 2

    utilization = 100.0 * (cells + macros) / core
    placement = 100.0 * cells / (core - macros)
    passed = ((args.min is None or utilization >= args.min)
              and (args.max is None or utilization <= args.max))
    verdict = "REPORT" if args.report_only else ("PASS" if passed else "FAIL")
    bars = f" bars {args.min if args.min is not None else '-'}..{args.max if args.max is not None else '-'}"
    print(f"utilization utilization_pct={utilization:.1f} placement_pct={placement:.1f} "
          f"macro_pct={100.0 * macros / core:.1f} {verdict}")
    print(f"utilization core_um2={core:.1f} cells_um2={cells:.1f} macros_um2={macros:.1f}"
          + ("" if args.report_only else bars))
    return 0 if args.report_only or passed else 1


def selftest():
    """Runs the check on a small generated DEF: inside, below and above its bar, and broken."""
    lef = ("SITE core\n CLASS CORE ;\n SIZE 1 BY 1 ;\nEND core\n"
           "MACRO CELL\n CLASS CORE ;\n SIZE 2 BY 1 ;\nEND CELL\n"
           "MACRO FILLERxp5_ASAP7_75t_R\n CLASS CORE SPACER ;\n SIZE 1 BY 1 ;\nEND FILLERxp5_ASAP7_75t_R\n"
           "MACRO RAM\n CLASS BLOCK ;\n SIZE 10 BY 20 ;\nEND RAM\n")
    # Rows of 20 sites, 40 high: core 800 um2. The RAM takes 200 um2 and 150
    # cells take 300 um2, so 62.5% in all and 50% of the free rows. The 100
    # fill cells would raise it to 75% if they were counted.
    rows = "".join(f"ROW row_{index} core 0 {index * 1000} N DO 20 BY 1 STEP 1000 0 ;\n" for index in range(40))
    components = ["- ram RAM + FIXED ( 0 0 ) N ;"]
    components += [f"- c{index} CELL + PLACED ( 0 0 ) N ;" for index in range(150)]
    components += [f"- f{index} FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for index in range(100)]
    text = ("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 40000 ) ;\n"
            + rows + f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")
    failures = 0
    with tempfile.TemporaryDirectory(dir=scratch_folder()) as folder:
        lef_path = Path(folder) / "cells.lef"
        lef_path.write_text(lef)
        good = Path(folder) / "good.def"
        good.write_text(text)
        cut = Path(folder) / "cut.def"
        cut.write_text(text.replace("COMPONENTS 251 ;", "COMPONENTS 252 ;"))
        cases = [
            ("inside the bar", good, ["--min", "60", "--max", "66"], 0, "utilization_pct=62.5 placement_pct=50.0"),
            ("below the bar", good, ["--min", "63"], 1, "FAIL"),
            ("above the bar", good, ["--max", "62"], 1, "FAIL"),
            ("count that does not match", cut, ["--max", "66"], 2, "COMPONENTS declares 252"),
        ]
        for title, path, options, code, word in cases:
            failures += not selftest_case(title, [__file__, path, "--lef", lef_path, *options], code, word)
    print(f"utilization selftest {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
