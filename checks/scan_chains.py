#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their lengths and polarity for the shift bench."""

import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

from layout import InputError, read_netlist, scratch_folder, selftest_case

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF([HL])x")
# Timing repair also uses the clock inverters (CKINVDC) as data repeaters
REPEATER = re.compile(r"^(BUF|HB|INV|CKINVDC)")
INVERTER = re.compile(r"^(INV|CKINVDC)")


def trace(netlist, chain_count):
    instances, assigns = read_netlist(netlist, connections=True)
    loads = defaultdict(list)
    cells = {}
    for name, master, pins in instances:
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = defaultdict(list)
    for target, source in assigns:
        aliases[source].append(target)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        raise InputError(f"{netlist}: no scan flop (SDFH or SDFL)")

    def next_stops(net):
        """Scan inputs and scan_out ports reached from a net through repeaters, with their inversions."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                stops.append(("port", int(port.group(1)), inversions))
            pending += [(alias, inversions) for alias in aliases[current]]
            for name, pin in loads[current]:
                master, pins = cells[name]
                if pin == "SI" and name in scan_flops:
                    stops.append(("flop", name, inversions))
                elif pin == "A" and REPEATER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + bool(INVERTER.match(master))))
        return stops

    chains = []
    on_chain = set()
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
                found = ", ".join(str(stop[1]) for stop in stops[:4]) or "nothing"
                raise InputError(f"chain {index} {where} reaches {found}, not exactly one scan input or scan_out")
            kind, target, hops = stops[0]
            inversions += hops
            if kind == "port":
                if target != index:
                    raise InputError(f"chain {index} ends at scan_out[{target}]")
                break
            master, pins = cells[target]
            if SCAN_FLOP.match(master).group(1) == "L":
                raise InputError(f"chain {index}: {target} is a falling-edge scan flop, which the shift bench does not time")
            if target in on_chain:
                raise InputError(f"chain {index} runs into {target} a second time")
            on_chain.add(target)
            flops.append(target)
            # The kit's scan flops have QN only, so every stage inverts.
            inversions += 1
            net = pins.get("QN")
            if net is None:
                raise InputError(f"{target} has no QN connection")
        if not flops:
            raise InputError(f"chain {index} holds no flop")
        chains.append((flops, inversions % 2))

    missed = scan_flops - on_chain
    if missed:
        raise InputError(f"{len(missed)} scan flops are on no chain, such as {sorted(missed)[0]}")
    return chains


def read_listing(path):
    """The flow's chain listing: chain index, clock, instance, in shift order."""
    listing = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
        listing[int(words[0])].append(words[2].replace("\\", ""))
    return listing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="stitched flat netlist")
    parser.add_argument("--listing", help="the flow's chain listing, compared flop by flop")
    parser.add_argument("--out", help="chain description for the bench: index, length, polarity")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.netlist:
        parser.error("a netlist is needed")

    try:
        chains = trace(args.netlist, args.chains)
        if args.listing:
            listing = read_listing(args.listing)
            if sorted(listing) != list(range(args.chains)):
                raise InputError(f"{args.listing}: chains {sorted(listing)}, expected 0 to {args.chains - 1}")
            for index, (flops, _) in enumerate(chains):
                if listing[index] != flops:
                    place = next((position for position, pair in enumerate(zip(listing[index], flops))
                                  if pair[0] != pair[1]), min(len(flops), len(listing[index])))
                    raise InputError(f"chain {index} departs from the listing at flop {place} "
                                     f"({len(flops)} traced, {len(listing[index])} listed)")
    except (InputError, OSError, ValueError) as error:
        print(f"scan_chains ERROR {error}")
        return 2

    if args.out:
        Path(args.out).write_text("".join(f"{index} {len(flops)} {parity}\n"
                                          for index, (flops, parity) in enumerate(chains)))
    lengths = [len(flops) for flops, _ in chains]
    print(f"scan_chains chains={len(chains)} flops={sum(lengths)} shortest={min(lengths)} longest={max(lengths)} "
          f"inverting={sum(parity for _, parity in chains)}"
          + (" listing=matched" if args.listing else ""))
    return 0


def selftest():
    """Traces a generated two-chain netlist, then one with crossed scan inputs and one with a flop left off."""
    def netlist(first_input, second_input, skip_last=False, inverter="INVx1_ASAP7_75t_L"):
        lines = ["module t(scan_in, scan_out, clk);", "input [1:0] scan_in;", "output [1:0] scan_out;", "input clk;"]
        for chain, source in ((0, first_input), (1, second_input)):
            previous = source
            for stage in range(3 + chain):
                name = f"\\c{chain}.f[{stage}] "
                lines.append(f"SDFHx1_ASAP7_75t_R {name}(.CLK(clk), .D(1'b0), .SE(1'b1), .SI({previous}), .QN(q{chain}_{stage}));")
                previous = f"q{chain}_{stage}"
            if chain == 1:
                lines.append(f"{inverter} inverter (.A({previous}), .Y(q1_inverted));")
                previous = "q1_inverted"
            if skip_last and chain == 1:
                lines.append("SDFHx1_ASAP7_75t_R lost (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(1'b0), .QN(unused));")
            lines.append(f"BUFx2_ASAP7_75t_R out{chain} (.A({previous}), .Y(scan_out[{chain}]));")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    cases = [
        ("two chains", netlist("scan_in[0]", "scan_in[1]"), 0, "chains=2 flops=7 shortest=3 longest=4 inverting=2"),
        ("clock inverter as a repeater", netlist("scan_in[0]", "scan_in[1]", inverter="CKINVDCx5p33_ASAP7_75t_R"), 0,
         "chains=2 flops=7 shortest=3 longest=4 inverting=2"),
        ("crossed scan inputs", netlist("scan_in[1]", "scan_in[0]"), 2, "ends at scan_out[1]"),
        ("flop on no chain", netlist("scan_in[0]", "scan_in[1]", skip_last=True), 2, "on no chain"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory(dir=scratch_folder()) as folder:
        for title, text, code, word in cases:
            path = Path(folder) / "netlist.v"
            path.write_text(text)
            failures += not selftest_case(title, [__file__, path, "--chains", "2", "--out", Path(folder) / "chains.txt"],
                                          code, word)
    print(f"scan_chains selftest {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
