#!/usr/bin/env python3
"""Slow and fast Liberty views of the block: same arcs, fast delays and minimum periods below slow ones, and
every minimum period of the slow view within its clock's period."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

from layout import InputError, open_text, scratch_folder, selftest_case

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
# Pulse width limits come from the cells more than from the paths, and scale
# less between corners than delays do, so only the period is compared.
CLOCK_LIMITS = ("minimum_period",)
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}: unparsed text near line {line}: {rest[:40]!r}")
            return
        position = match.end()
        yield next(value for value in match.groups() if value is not None)


def parse(path):
    """The library group, with its nested groups and simple attributes."""
    with open_text(path) as handle:
        stream = list(tokens(handle.read(), path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index] != value:
            found = stream[index] if index < len(stream) else "end of file"
            raise InputError(f"{path}: expected {value!r}, found {found!r}")
        index += 1

    def statement(parent):
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            index += 1
            words = []
            while index < len(stream) and stream[index] != ";":
                words.append(stream[index])
                index += 1
            expect(";")
            parent.attributes[name] = " ".join(words).strip('"')
            return
        expect("(")
        arguments = []
        while index < len(stream) and stream[index] != ")":
            if stream[index] != ",":
                arguments.append(stream[index].strip('"'))
            index += 1
        expect(")")
        if index < len(stream) and stream[index] == "{":
            index += 1
            group = Group(name, arguments)
            while index < len(stream) and stream[index] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index] == ";":
                index += 1
            parent.attributes.setdefault(name, arguments)

    root = Group("file", [])
    while index < len(stream):
        statement(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


CREATE_CLOCK = re.compile(r"^\s*create_clock\b(.*)$")


def clock_periods(path):
    """Port name to period of each clock created on a port."""
    periods = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            match = CREATE_CLOCK.match(line)
            if not match:
                continue
            period = re.search(r"-period\s+([0-9.]+)", match.group(1))
            port = re.search(r"\[get_ports\s+\{?([A-Za-z_][\w]*)\}?\s*\]", match.group(1))
            if not period or not port:
                raise InputError(f"{path}: line {number}: create_clock without a period or a port")
            periods[port.group(1)] = float(period.group(1))
    if not periods:
        raise InputError(f"{path}: no create_clock on a port")
    return periods


def table_minimum(group, path):
    values = group.attributes.get("values")
    if not isinstance(values, list) or not values:
        raise InputError(f"{path}: table {group.kind} without values")
    try:
        return min(float(number) for row in values for number in row.split(","))
    except ValueError:
        raise InputError(f"{path}: table {group.kind} has a value that is not a number") from None


def arcs(path):
    """Arc key to the smallest entry of each delay table and of the minimum period."""
    library = parse(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]
    result = {}
    for pin in pins:
        for timing in (group for group in pin.groups if group.kind == "timing"):
            key = (pin.arguments[0], timing.attributes.get("related_pin", ""),
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), "early" if "sdf_cond" in timing.attributes else "late")
            if key in result:
                raise InputError(f"{path}: arc {key} appears twice")
            kinds = DELAY_TABLES + (CONSTRAINT_TABLES if key[2] in CLOCK_LIMITS else ())
            result[key] = {table.kind: table_minimum(table, path)
                           for table in timing.groups if table.kind in kinds}
    if not result:
        raise InputError(f"{path}: no timing arcs")
    return cell.arguments[0], result


def compare(slow_path, fast_path, max_ratio, periods):
    slow_cell, slow = arcs(slow_path)
    fast_cell, fast = arcs(fast_path)
    problems = []
    # The slow view is how a top times the block, so it must meet the clock.
    for clock, period in sorted(periods.items()):
        keys = [key for key in slow if key[2] == "minimum_period" and key[1] == clock]
        if not keys:
            problems.append(f"no minimum period on {clock} in the slow view")
            continue
        worst = max(value for key in keys for value in slow[key].values())
        verdict = "PASS" if worst <= period else "FAIL"
        print(f"views minimum_period {clock} slow={worst:.2f} period={period:.3f} {verdict}")
        if worst > period:
            problems.append(f"slow view's minimum period on {clock} is {worst:.2f} ps, over the clock's {period:.3f} ps")
    if slow_cell != fast_cell:
        problems.append(f"cells differ ({slow_cell}, {fast_cell})")
    only_slow = sorted(set(slow) - set(fast))
    only_fast = sorted(set(fast) - set(slow))
    if only_slow:
        problems.append(f"{len(only_slow)} arcs only in the slow view, first {only_slow[0]}")
    if only_fast:
        problems.append(f"{len(only_fast)} arcs only in the fast view, first {only_fast[0]}")

    ratios = []
    skipped = 0
    for key in sorted(set(slow) & set(fast)):
        if set(slow[key]) != set(fast[key]):
            problems.append(f"arc {key} has tables {sorted(slow[key])} and {sorted(fast[key])}")
            continue
        for table, slow_value in slow[key].items():
            # No ratio for a table that starts at zero or below
            if slow_value <= 0:
                skipped += 1
                continue
            ratios.append((fast[key][table] / slow_value, key, table))
    if not ratios:
        problems.append("no table to compare")
    over = [entry for entry in ratios if entry[0] > max_ratio]
    if over:
        ratio, key, table = max(over)
        problems.append(f"{len(over)} tables at more than {max_ratio} of the slow view, "
                        f"worst {ratio:.3f} at {key[0]} from {key[1]} ({key[2]}, {table})")

    def output_minimum(view):
        values = [value for key, tables in view.items() if key[2] in CLOCK_TO_OUTPUT for value in tables.values()]
        return min(values) if values else float("nan")

    worst = max(ratios)[0] if ratios else float("nan")
    verdict = "FAIL" if problems else "PASS"
    print(f"views arcs={len(slow)} tables={len(ratios)} not_compared={skipped} worst_fast_to_slow={worst:.3f} "
          f"bar={max_ratio} {verdict}")
    print(f"views clock_to_output_min slow={output_minimum(slow):.1f} fast={output_minimum(fast):.1f}")
    for problem in problems:
        print(f"views: {problem}")
    return 1 if problems else 0


def selftest():
    def library(name, scale, period_scale=None, drop_hold=False, broken=False):
        period_scale = scale if period_scale is None else period_scale
        hold = ('      timing() {\n        related_pin : "clk";\n        timing_type : hold_rising;\n'
                '        rise_constraint(t) {\n values("5, 6");\n        }\n      }\n')
        period = ('      timing() {\n        related_pin : "clk";\n        timing_type : minimum_period;\n'
                  f'        rise_constraint(scalar) {{\n          values("{700 * period_scale:g}");\n        }}\n      }}\n')
        text = (f'library ({name}) {{\n  time_unit : "1ps";\n  cell ("blk") {{\n'
                '    pin("q") {\n      direction : output;\n'
                '      timing() {\n        related_pin : "clk";\n        timing_type : rising_edge;\n'
                f'        cell_rise(t) {{\n values("{300 * scale:g}, {320 * scale:g}",\\\n'
                f' "{310 * scale:g}, {330 * scale:g}");\n        }}\n'
                f'        cell_fall(t) {{\n values("{290 * scale:g}, {300 * scale:g}");\n        }}\n      }}\n    }}\n'
                '    pin("d") {\n      direction : input;\n' + ("" if drop_hold else hold) + '    }\n'
                '    pin("clk") {\n      direction : input;\n      clock : true;\n' + period + '    }\n  }\n}\n')
        return text.replace('timing_type : rising_edge;', 'timing_type rising_edge;') if broken else text

    cases = [
        ("fast at 0.6 of slow", library("f", 0.6), 0, "PASS"),
        ("fast view with the slow delays", library("f", 1.0), 1, "worst 1.000 at q from clk"),
        ("fast view with the slow minimum period", library("f", 0.6, period_scale=1.0), 1,
         "worst 1.000 at clk from clk (minimum_period, rise_constraint)"),
        ("hold arc missing in the fast view", library("f", 0.6, drop_hold=True), 1, "only in the slow view"),
        ("unparsed attribute", library("f", 0.6, broken=True), 2, "expected"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory(dir=scratch_folder()) as folder:
        folder = Path(folder)
        (folder / "slow.lib").write_text(library("s", 1.0))
        (folder / "clocks.sdc").write_text("create_clock -name clk -period 732.422 [get_ports clk]\n")
        (folder / "short.sdc").write_text("create_clock -name clk -period 699.5 [get_ports clk]\n")
        (folder / "none.sdc").write_text("set_max_fanout 20 [current_design]\n")
        sdc = ["--sdc", folder / "clocks.sdc"]
        for title, text, code, word in cases:
            (folder / "fast.lib").write_text(text)
            failures += not selftest_case(title, [__file__, folder / "slow.lib", folder / "fast.lib", *sdc], code, word)
        (folder / "fast.lib").write_text(library("f", 0.6))
        for title, clocks, code, word in [
                ("slow minimum period over the clock", "short.sdc", 1, "over the clock's 699.500 ps"),
                ("constraints without a clock", "none.sdc", 2, "no create_clock"),
        ]:
            failures += not selftest_case(title, [__file__, folder / "slow.lib", folder / "fast.lib",
                                                  "--sdc", folder / clocks], code, word)
    print(f"views selftest {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", nargs="?", help="Liberty view at the slow corner")
    parser.add_argument("fast", nargs="?", help="Liberty view at the fast corner")
    parser.add_argument("--max-ratio", type=float, default=0.8,
                        help="largest fast-to-slow ratio of the smallest entry of any delay or minimum period table")
    parser.add_argument("--sdc", help="constraints whose create_clock periods bound the slow view's minimum periods")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.slow or not args.fast or not args.sdc:
        parser.error("give the slow and the fast view and the constraints")
    try:
        return compare(args.slow, args.fast, args.max_ratio, clock_periods(args.sdc))
    except InputError as error:
        print(f"views: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
