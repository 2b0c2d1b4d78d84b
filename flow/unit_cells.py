#!/usr/bin/env python3
"""Cell count and area of each unit of a flat netlist: unit_cells.py NETLIST LEF..."""

import re
import sys
from collections import defaultdict


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def unit_of(instance):
    # The unit is the path down to the first instance named u_*, so that
    # generate scopes such as g_lane[1] stay with their lane. A derivative's
    # top holds all of dcmb in u_dcmb, so its units are counted below that.
    parts = instance.split(".")
    start = 1 if parts[0] == "u_dcmb" and len(parts) > 2 else 0
    for depth, part in enumerate(parts[start:-1], start):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return "(top)"


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    areas = lef_areas(lefs)
    cells = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(\s*$")
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) not in areas:
            continue
        master, name = match.groups()
        unit = unit_of(name.lstrip("\\"))
        if master.startswith(("fakeram", "fakeregfile")):
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += areas[master]

    print(f"{'unit':32} {'cells':>8} {'area um2':>10} {'macros':>6}")
    for unit in sorted(set(cells) | set(macros)):
        print(f"{unit:32} {cells[unit]:8d} {area[unit]:10.1f} {macros[unit]:6d}")
    print(f"{'total':32} {sum(cells.values()):8d} {sum(area.values()):10.1f} {sum(macros.values()):6d}")


if __name__ == "__main__":
    main()
