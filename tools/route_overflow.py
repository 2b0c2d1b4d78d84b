#!/usr/bin/env python3
"""Overflow of the route stage's global routes, read from laypnr's log.

route_overflow.py LOG

laypnr writes its congestion report file only where a gcell edge is over
capacity, so a missing file alone cannot say that there is no overflow.
This script reads the log of the route stage instead. Each global_route
call ends with an LPN-0001 "global_route: wall" line. The first call's
GRT-0096 table gives its total congestion in the last column of its
"Total" line, and every call that ends over capacity says so in a GRT-9010
line ("N gcell edges exceed the adjusted capacity by M tracks"). The first
call's table must agree with its GRT-9010 lines; the last call's GRT-9010
lines give the overflow that the stage leaves (none: 0 tracks).

Prints "global route overflow: first F tracks, final N tracks" and exits 0;
exits 2, printing why, on a log without a global route or a table, or
with figures that disagree.
"""

import re
import sys

CALL_END = re.compile(r"LPN-0001\] global_route: wall")
OVER = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
TABLE = re.compile(r"GRT-0096\] Final congestion report")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def fail(reason):
    print(f"route_overflow: {reason}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        fail("usage: route_overflow.py LOG")
    calls = []
    current = {"over": 0, "table": None, "in_table": False}
    for line in open(sys.argv[1], errors="replace"):
        line = line.rstrip("\n")
        if TABLE.search(line):
            current["in_table"] = True
            continue
        if current["in_table"]:
            match = TOTAL.match(line)
            if match:
                current["table"] = int(match.group(3))
                current["in_table"] = False
            continue
        match = OVER.search(line)
        if match:
            current["over"] += int(match.group(2))
        if CALL_END.search(line):
            calls.append(current)
            current = {"over": 0, "table": None, "in_table": False}
    if not calls:
        fail("no global_route call ends in the log")
    first, last = calls[0], calls[-1]
    if first["table"] is None:
        fail("the first global_route call has no congestion table with a Total line")
    if first["table"] != first["over"]:
        fail(f"the first call's table gives {first['table']} tracks, its GRT-9010 lines {first['over']}")
    print(f"global route overflow: first {first['over']} tracks, final {last['over']} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
