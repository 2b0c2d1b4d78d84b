#!/usr/bin/env python3
"""One line per path of a report_checks file: slack, logic levels, start and end."""

import re
import sys


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        arrival = block.split("data arrival time")[0]
        cells = set(re.findall(r"^\s.*?\S+/\S+ \((\S+)\)$", arrival, re.M))
        outputs = re.findall(r"\S+/(?:Y|QN|Q|CON|SN|GCLK|rd_out\S*|rdata_out\S*) \(\S+\)", arrival)
        yield float(slack.group(1)) if slack else float("nan"), len(outputs), group, start, end


def main():
    rows = sorted(paths(open(sys.argv[1]).read()))
    print(f"{'slack ps':>9} {'levels':>6}  {'group':10} start -> end")
    for slack, levels, group, start, end in rows[: int(sys.argv[2]) if len(sys.argv) > 2 else 20]:
        print(f"{slack:9.1f} {levels:6d}  {group:10} {start} -> {end}")


if __name__ == "__main__":
    main()
