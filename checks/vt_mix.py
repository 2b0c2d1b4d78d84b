#!/usr/bin/env python3
"""Vt mix of the standard cells of a DEF or flat netlist against the product mix."""

import argparse
import sys
import tempfile
from pathlib import Path

from layout import (CELL_SUFFIX, FLAVOR, InputError, default_lefs, design_instances, read_lefs, scratch_folder,
                    selftest_case)

# Product mix of the specification (Budgets)
SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 35.0

# Taps, fill and decap are left out of the mix. Tie cells count.
EXCLUDED_PREFIXES = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}


def count(instances, masters):
    flavors = {"rvt": 0, "lvt": 0, "slvt": 0}
    excluded = {"taps": 0, "fill": 0, "decap": 0, "macros": 0}
    for name, master in instances:
        if master not in masters:
            raise InputError(f"{name}: master {master} is in no LEF")
        if masters[master][0].startswith("BLOCK"):
            excluded["macros"] += 1
            continue
        kind = next((kind for prefix, kind in EXCLUDED_PREFIXES.items() if master.startswith(prefix)), None)
        if kind:
            excluded[kind] += 1
            continue
        suffix = CELL_SUFFIX.search(master)
        if not suffix:
            raise InputError(f"{name}: master {master} has no ASAP7 Vt suffix")
        flavors[FLAVOR[suffix.group(1)]] += 1
    return flavors, excluded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="DEF, or flat Verilog netlist (.v)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cell LEFs and the design's macros)")
    parser.add_argument("--report-only", action="store_true", help="print the mix without judging it")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.design:
        parser.error("a DEF or netlist is needed")

    try:
        masters, _ = read_lefs(args.lef or default_lefs())
        instances = design_instances(args.design)
        flavors, excluded = count(instances, masters)
    except (InputError, OSError, ValueError) as error:
        print(f"vt_mix ERROR {error}")
        return 2

    cells = sum(flavors.values())
    if cells == 0:
        print("vt_mix ERROR no standard cells counted")
        return 2
    share = {flavor: 100.0 * number / cells for flavor, number in flavors.items()}
    passed = share["slvt"] <= SLVT_MAX_PCT and share["rvt"] >= RVT_MIN_PCT
    verdict = "REPORT" if args.report_only else ("PASS" if passed else "FAIL")
    print(f"vt_mix slvt_pct={share['slvt']:.1f} rvt_pct={share['rvt']:.1f} lvt_pct={share['lvt']:.1f} "
          f"cells={cells} {verdict}")
    print("vt_mix excluded " + " ".join(f"{kind}={number}" for kind, number in excluded.items())
          + f" bars slvt_pct<={SLVT_MAX_PCT:g} rvt_pct>={RVT_MIN_PCT:g}")
    return 0 if args.report_only or passed else 1


def selftest():
    """Runs the check on small generated DEFs: a met mix, a missed mix and a broken file."""
    lef = ("SITE core\n CLASS CORE ;\n SIZE 0.054 BY 0.270 ;\nEND core\n"
           + "".join(f"MACRO {name}\n CLASS {kind} ;\n SIZE 1 BY 1 ;\nEND {name}\n" for name, kind in [
               ("INVx1_ASAP7_75t_R", "CORE"), ("INVx1_ASAP7_75t_L", "CORE"), ("INVx1_ASAP7_75t_SL", "CORE"),
               ("TAPCELL_ASAP7_75t_SL", "CORE WELLTAP"), ("FILLER_ASAP7_75t_SL", "CORE SPACER"),
               ("DECAPx1_ASAP7_75t_SL", "CORE SPACER"), ("TIELOx1_ASAP7_75t_SL", "CORE TIELOW"),
               ("fakeram", "BLOCK")]))

    def write_def(folder, name, counts, extra=""):
        lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"COMPONENTS {sum(counts.values())} ;"]
        index = 0
        for master, number in counts.items():
            for _ in range(number):
                lines.append(f"- u{index} {master} + PLACED ( 0 0 ) N ;")
                index += 1
        lines += ["END COMPONENTS", extra, "END DESIGN"]
        path = Path(folder) / name
        path.write_text("\n".join(lines) + "\n")
        return path

    # The met mix has 8 SLVT of 28 counted cells (28.6%) and 10 RVT (35.7%). Its
    # taps, fill and decap are SLVT, so counting them would break the bar.
    met = {"INVx1_ASAP7_75t_R": 10, "INVx1_ASAP7_75t_L": 10, "INVx1_ASAP7_75t_SL": 7,
           "TIELOx1_ASAP7_75t_SL": 1, "TAPCELL_ASAP7_75t_SL": 5, "FILLER_ASAP7_75t_SL": 20,
           "DECAPx1_ASAP7_75t_SL": 20, "fakeram": 2}
    missed = dict(met, **{"INVx1_ASAP7_75t_L": 8, "INVx1_ASAP7_75t_SL": 9})
    short = dict(met, **{"INVx1_ASAP7_75t_R": 9, "INVx1_ASAP7_75t_L": 11})
    cases = []
    with tempfile.TemporaryDirectory(dir=scratch_folder()) as folder:
        lef_path = Path(folder) / "cells.lef"
        lef_path.write_text(lef)
        cases.append(("met mix", write_def(folder, "met.def", met), [], 0, "PASS"))
        cases.append(("missed mix", write_def(folder, "missed.def", missed), [], 1, "FAIL"))
        cases.append(("too few RVT", write_def(folder, "short.def", short), [], 1, "FAIL"))
        cases.append(("missed mix, report only", write_def(folder, "report.def", missed), ["--report-only"], 0, "REPORT"))
        cases.append(("unparsed line", write_def(folder, "broken.def", met, "FOO 1 ;"), [], 2, "unparsed line"))
        cases.append(("missing file", Path(folder) / "absent.def", [], 2, "no such file"))
        failures = 0
        for title, path, options, code, word in cases:
            failures += not selftest_case(title, [__file__, path, "--lef", lef_path, *options], code, word)
    print(f"vt_mix selftest {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
