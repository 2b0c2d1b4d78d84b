#!/usr/bin/env python3
"""Fails a layout stage on what its reports show and signoff/pending does not list."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, wanted):
    """True when a pending key covers one of the wanted NAME:CHECK:ITEM keys."""
    for key in keys:
        for item in wanted:
            if fnmatch.fnmatchcase(item, key) or item.startswith(key + ":"):
                return True
    return False


def failing_ends(path):
    """Endpoints and slacks of a report_checks -format end file."""
    ends = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\S+).*\s(-?\d+\.\d+)\s+\(VIOLATED\)\s*$", line)
        if match:
            ends.append((match.group(1), float(match.group(2))))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--name", default="dcmb")
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--global-route", action="store_true",
                        help="the stage ran the global router: hold it to overflow.txt")
    parser.add_argument("--gaps", type=Path, default=Path("flow/timing_gaps.txt"))
    args = parser.parse_args()

    keys = pending_keys(args.pending) if args.pending.exists() else []
    faults = []

    def need(name):
        path = args.reports / name
        if not path.exists():
            print(f"check_stage: {path} is missing", file=sys.stderr)
            sys.exit(2)
        return path

    # Constraints that match nothing
    for line in args.log.read_text(errors="replace").splitlines():
        if re.search(r"not found\.|does nothing", line):
            faults.append(f"constraint: {line.strip()}")

    # Unlisted constraint gaps
    allowed = [line.split()[0] for line in args.gaps.read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    warning = ""
    for line in need("check_setup.txt").read_text().splitlines():
        if line.startswith("Warning:"):
            warning = line[len("Warning:"):].strip()
        elif line.startswith("  ") and warning:
            name = line.strip()
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
                faults.append(f"constraint: {name}: {warning}")
        elif line.strip():
            faults.append(f"constraint: {line.strip()}")

    # Macros, supplies and wiring
    for line in need("structure.txt").read_text().splitlines():
        kind = line.split()[0]
        if kind in ("illegal_macro", "unconnected_supply", "unrouted_net"):
            faults.append(line)

    # Slack, by corner and kind
    for corner, process in CORNERS.items():
        for kind in ("setup", "hold"):
            # An end that signoff/pending lists by its own key (flow-setup/END,
            # flow-hold/END) is a known miss of the flow's extraction.
            ends = [(end, slack) for end, slack in failing_ends(need(f"{kind}_failing_{corner}.txt"))
                    if f"flow-{kind}/{end}" not in keys]
            if not ends:
                continue
            items = [f"{args.name}:slack:{kind}/{mode}/{process}" for mode in MODES]
            if kind == "hold":
                items += [f"{args.name}:slack:output_hold/{mode}/{process}" for mode in MODES]
            worst = min(slack for _, slack in ends)
            line = f"{kind} at the {corner} corner: {len(ends)} ends, worst {worst:.1f} ps"
            # Before routing the slack rests on estimated wires and the route
            # stage repairs again, so only a routed stage is held to it.
            if not args.routed:
                print(f"check_stage: estimate, {line}")
            elif listed(keys, items):
                print(f"check_stage: pending, {line}")
            else:
                faults.append(line)

    # Slew, capacitance and fanout
    section = None
    counts = {}
    for line in need("electrical.txt").read_text().splitlines():
        header = re.match(r"^max (slew|capacitance|fanout)\s*$", line.strip())
        if header:
            section = header.group(1)
        elif "(VIOLATED)" in line:
            if section is None:
                faults.append(f"electrical: line outside a section: {line.strip()}")
                continue
            counts[section] = counts.get(section, 0) + 1
    for section, count in counts.items():
        line = f"max {section}: {count} pins over the limit"
        # As with slack, the route stage repairs again on real wires
        if not args.routed:
            print(f"check_stage: estimate, {line}")
        elif listed(keys, [f"{args.name}:electrical:{section}/{mode}/{process}"
                         for mode in MODES for process in CORNERS.values()]):
            print(f"check_stage: pending, {line}")
        else:
            faults.append(line)

    # Global-route overflow
    # The router writes no congestion report without overflow, so overflow.txt,
    # read from the router's log, must be there. The larger figure counts.
    if args.global_route:
        match = re.match(r"global route overflow: first (\d+) tracks, final (\d+) tracks$",
                         need("overflow.txt").read_text().strip())
        if not match:
            print(f"check_stage: {args.reports / 'overflow.txt'} is not understood", file=sys.stderr)
            sys.exit(2)
        overflow = int(match.group(2))
        congestion = args.reports / "congestion.rpt"
        if congestion.exists():
            overflow = max(overflow, sum(int(value) for value in
                                         re.findall(r"congestion:(\d+)", congestion.read_text())))
        if overflow:
            line = f"global route: {overflow} tracks of overflow"
            if "global-route-overflow" in keys:
                print(f"check_stage: pending, {line}")
            else:
                faults.append(line)

    # Router markers
    if args.routed:
        drc = need("drc.rpt").read_text()
        markers = len(re.findall(r"^\s*violation type", drc, re.M | re.I))
        if markers:
            line = f"router: {markers} violations"
            if listed(keys, [f"{args.name}:routing:rules/*"]):
                print(f"check_stage: pending, {line}")
            else:
                faults.append(line)

    for fault in faults[:50]:
        print(f"check_stage: {fault}")
    if len(faults) > 50:
        print(f"check_stage: and {len(faults) - 50} more")
    print(f"check_stage: {args.reports} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
