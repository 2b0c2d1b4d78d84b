#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Port list of the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not in the port list of {args.top}")
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations become wires
    for name in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire \2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {name}")

    with open(args.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
