#!/usr/bin/env python3
"""Leakage of a DEF or flat netlist at the typical corner, from the kit's TT Liberty."""

import argparse
import bisect
import json
import os
import re
import sys
import tempfile
from pathlib import Path

from layout import (CELL_SUFFIX, FLAVOR, ROOT, InputError, default_lefs, design_instances, open_text, read_lefs,
                    scratch_folder, selftest_case)

UNITS_W = {"1pW": 1e-12, "10pW": 1e-11, "100pW": 1e-10, "1nW": 1e-9, "10nW": 1e-8, "100nW": 1e-7,
           "1uW": 1e-6, "10uW": 1e-5, "100uW": 1e-4, "1mW": 1e-3, "1W": 1.0}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
GROUP_ATTRIBUTE = re.compile(r"^\s*(value|when|related_pg_pin)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;\s*$")
CELL_LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)\s*;")


def typical_libraries():
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set and no --lib was given")
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        names += [f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib", f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz", f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz"]
    # The macros have a typical view only, which serves as their TT figure.
    names += [f"{macro}.lib" for macro in json.load(open(ROOT / "design.json"))["macros"]]
    return [lib_dir / name for name in names]


def cell_leakage(paths):
    """Cell name to its state-independent leakage in watts."""
    leakage = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        unit = re.search(r"\bleakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text)
        if not unit or unit.group(1) not in UNITS_W:
            raise InputError(f"{path}: no leakage_power_unit that the check knows")
        scale = UNITS_W[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        if not starts:
            raise InputError(f"{path}: no cell group")
        positions = [start for start, _ in starts]

        def owner(position):
            index = bisect.bisect_right(positions, position) - 1
            if index < 0:
                raise InputError(f"{path}: leakage outside any cell at offset {position}")
            return starts[index][1]

        # A group without a when condition is the library's average over the
        # states. OpenSTA weights the conditional groups by independent pin
        # probabilities instead, which halves a buffer's leakage here.
        average = {}
        for match in LEAKAGE_GROUP.finditer(text):
            attributes = {}
            for line in match.group(1).strip().splitlines():
                if not line.strip():
                    continue
                attribute = GROUP_ATTRIBUTE.match(line)
                if not attribute:
                    raise InputError(f"{path}: unparsed line in leakage_power: {line.strip()}")
                attributes[attribute.group(1)] = attribute.group(2)
            if "value" not in attributes:
                raise InputError(f"{path}: leakage_power without value in {owner(match.start())}")
            if "when" not in attributes:
                name = owner(match.start())
                average[name] = average.get(name, 0.0) + float(attributes["value"]) * scale
        for match in CELL_LEAKAGE.finditer(text):
            name = owner(match.start())
            average.setdefault(name, float(match.group(1)) * scale)
        for _, name in starts:
            if name in leakage:
                raise InputError(f"{path}: cell {name} is also in another library")
            if name in average:
                leakage[name] = average[name]
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="DEF, or flat Verilog netlist (.v)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cell LEFs and the design's macros)")
    parser.add_argument("--lib", action="append", help="Liberty files (default: the kit's TT libraries and the macros')")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.design:
        parser.error("a DEF or netlist is needed")

    try:
        masters, _ = read_lefs(args.lef or default_lefs())
        leakage = cell_leakage(args.lib or typical_libraries())
        instances = design_instances(args.design)

        # Taps, fill and decap have no Liberty view in the kit.
        totals = {"rvt": 0.0, "lvt": 0.0, "slvt": 0.0, "macros": 0.0}
        counts = {"cells": 0, "macros": 0, "physical_only": 0}
        missing = {}
        for name, master in instances:
            if master not in masters:
                raise InputError(f"{name}: master {master} is in no LEF")
            kind = masters[master][0]
            if kind in ("CORE SPACER", "CORE WELLTAP"):
                counts["physical_only"] += 1
            elif master not in leakage:
                missing[master] = missing.get(master, 0) + 1
            elif kind.startswith("BLOCK"):
                totals["macros"] += leakage[master]
                counts["macros"] += 1
            else:
                suffix = CELL_SUFFIX.search(master)
                if not suffix:
                    raise InputError(f"{name}: master {master} has no ASAP7 Vt suffix")
                totals[FLAVOR[suffix.group(1)]] += leakage[master]
                counts["cells"] += 1
        if missing:
            listed = ", ".join(f"{master} ({number})" for master, number in sorted(missing.items())[:10])
            raise InputError(f"{sum(missing.values())} instances have no Liberty leakage: {listed}")
    except (InputError, OSError, ValueError) as error:
        print(f"leakage ERROR {error}")
        return 2

    microwatts = {key: value * 1e6 for key, value in totals.items()}
    cells = microwatts["rvt"] + microwatts["lvt"] + microwatts["slvt"]
    print(f"leakage corner=TT total_uw={cells + microwatts['macros']:.3f} cells_uw={cells:.3f} "
          f"macros_uw={microwatts['macros']:.3f}")
    print(f"leakage rvt_uw={microwatts['rvt']:.3f} lvt_uw={microwatts['lvt']:.3f} slvt_uw={microwatts['slvt']:.3f} "
          + " ".join(f"{key}={value}" for key, value in counts.items()))
    return 0


def selftest():
    """Sums a small generated design by hand, then breaks its Liberty and its cell list."""
    lef = "".join(f"MACRO {name}\n CLASS {kind} ;\n SIZE 1 BY 1 ;\nEND {name}\n" for name, kind in [
        ("INVx1_ASAP7_75t_R", "CORE"), ("INVx1_ASAP7_75t_SL", "CORE"), ("NOR2x1_ASAP7_75t_L", "CORE"),
        ("TAPCELL_ASAP7_75t_R", "CORE WELLTAP"), ("RAM", "BLOCK")])
    cells = ('library (cells) {\n  leakage_power_unit : "1pW";\n'
             '  cell (INVx1_ASAP7_75t_R) {\n'
             '    leakage_power () {\n      value : 500;\n      when : "A";\n      related_pg_pin : VDD;\n    }\n'
             '    leakage_power () {\n      value : 100;\n      related_pg_pin : VDD;\n    }\n'
             '    leakage_power () {\n      value : 0;\n      related_pg_pin : VSS;\n    }\n  }\n'
             '  cell (INVx1_ASAP7_75t_SL) {\n'
             '    leakage_power () {\n      value : 2000;\n      related_pg_pin : VDD;\n    }\n  }\n'
             '  cell (NOR2x1_ASAP7_75t_L) {\n'
             '    leakage_power () {\n      value : 400;\n      related_pg_pin : VDD;\n    }\n  }\n}\n')
    ram = 'library (ram) {\n  leakage_power_unit : "1uW";\n  cell (RAM) {\n    cell_leakage_power : 3.5;\n  }\n}\n'
    # 10 x 100 pW + 4 x 2000 pW + 5 x 400 pW = 0.011 uW of cells and 7 uW of macros
    components = ([("INVx1_ASAP7_75t_R", 10), ("INVx1_ASAP7_75t_SL", 4), ("NOR2x1_ASAP7_75t_L", 5),
                   ("TAPCELL_ASAP7_75t_R", 3), ("RAM", 2)])
    lines = [f"- c{index}_{number} {master} + PLACED ( 0 0 ) N ;"
             for index, (master, count) in enumerate(components) for number in range(count)]
    text = ("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nEND DESIGN\n")
    failures = 0
    with tempfile.TemporaryDirectory(dir=scratch_folder()) as folder:
        folder = Path(folder)
        (folder / "cells.lef").write_text(lef)
        (folder / "cells.lib").write_text(cells)
        (folder / "ram.lib").write_text(ram)
        (folder / "broken.lib").write_text(cells.replace("related_pg_pin : VSS;", "related_pg_pin VSS;"))
        (folder / "short.lib").write_text(cells.replace("NOR2x1_ASAP7_75t_L", "NOR2x2_ASAP7_75t_L"))
        (folder / "design.def").write_text(text)
        cases = [
            ("sum by hand", "cells.lib", 0, "total_uw=7.011 cells_uw=0.011 macros_uw=7.000"),
            ("unparsed Liberty line", "broken.lib", 2, "unparsed line"),
            ("cell without Liberty", "short.lib", 2, "NOR2x1_ASAP7_75t_L (5)"),
        ]
        for title, library, code, word in cases:
            arguments = [__file__, folder / "design.def", "--lef", folder / "cells.lef",
                         "--lib", folder / library, "--lib", folder / "ram.lib"]
            failures += not selftest_case(title, arguments, code, word)
    print(f"leakage selftest {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
