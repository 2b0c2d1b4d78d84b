"""Readers and self-test runner shared by the project checks"""

import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR = {"R": "rvt", "L": "lvt", "SL": "slvt"}


class InputError(Exception):
    pass


def open_text(path):
    path = str(path)
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def scratch_folder():
    folder = ROOT / "build" / "checks" / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def selftest_case(title, arguments, code, word):
    """Run a check with its arguments; true when it exits with code and prints word."""
    run = subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)
    good = run.returncode == code and word in run.stdout
    first = run.stdout.splitlines()[0] if run.stdout else run.stderr.strip()
    print(f"selftest {title}: exit {run.returncode} {'ok' if good else 'WRONG'}: {first}")
    return good


def default_lefs():
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set and no --lef was given")
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    macros = json.load(open(ROOT / "design.json"))["macros"]
    names += [f"{macro}.lef" for macro in macros]
    return [lef_dir / name for name in names]


def read_lefs(paths):
    """Master name to (class, width, height) in um, and site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        entry = {}
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if kind is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name, entry = words[0], words[1], {}
                elif kind and words[0] == "END" and words[1:2] == [name]:
                    if kind == "MACRO":
                        if "size" not in entry or "class" not in entry:
                            raise InputError(f"{path}:{number}: {name} has no SIZE or CLASS")
                        masters[name] = (entry["class"], *entry["size"])
                    else:
                        sites[name] = entry.get("size")
                    kind = None
                elif kind and words[0] == "CLASS" and "class" not in entry:
                    entry["class"] = " ".join(word for word in words[1:] if word != ";")
                elif kind and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unreadable SIZE: {line.strip()}")
                    entry["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise InputError("no MACRO found in the LEF files")
    return masters, sites


# DEF sections skipped whole
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES",
    "SLOTS", "COMPONENTMASKSHIFT", "BEGINEXT",
}
HEADER_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
    "HISTORY", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
}
COMPONENT_OPTIONS = {
    "PLACED": 4, "FIXED": 4, "COVER": 4, "UNPLACED": 0, "SOURCE": 1, "WEIGHT": 1,
    "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1, "HALO": None, "ROUTEHALO": 3, "PROPERTY": 2,
}


def statements(lines, path):
    """Statements ended by a ';' token, each with the number of its first line."""
    words = []
    start = None
    for number, line in lines:
        for word in line.split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield start, words
                words, start = [], None
            else:
                words.append(word)
    if words:
        raise InputError(f"{path}:{start}: statement without ';'")


def parse_component(number, words, path):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}:{number}: unparsed component: {' '.join(words)[:120]}")
    name, master = words[1], words[2]
    status = "UNPLACED"
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{path}:{number}: unparsed component: {' '.join(words)[:120]}")
        option = words[index + 1]
        if option not in COMPONENT_OPTIONS:
            raise InputError(f"{path}:{number}: unknown component option {option}")
        if option in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = option
        count = COMPONENT_OPTIONS[option]
        index += 2
        if count is None:
            # HALO [SOFT] left bottom right top
            if index < len(words) and words[index] == "SOFT":
                index += 1
            count = 4
        if option in ("PLACED", "FIXED", "COVER"):
            # ( x y ) orient
            if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
                raise InputError(f"{path}:{number}: unparsed location: {' '.join(words)[:120]}")
            count = 5
        index += count
        if index > len(words):
            raise InputError(f"{path}:{number}: component cut short: {' '.join(words)[:120]}")
    return name, master, status


def read_def(path):
    """Units, die area, rows and components of a DEF."""
    design = {"units": None, "die": None, "rows": [], "components": []}
    declared = None
    with open_text(path) as source:
        numbered = enumerate(source, 1)
        for number, line in numbered:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword in SKIPPED_SECTIONS:
                end = ["ENDEXT"] if keyword == "BEGINEXT" else ["END", keyword]
                for _, inner in numbered:
                    if inner.split()[:len(end)] == end:
                        break
                else:
                    raise InputError(f"{path}:{number}: {keyword} section never ends")
                continue
            if keyword == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: unparsed COMPONENTS header")
                declared = int(words[1])
                body = []
                for inner_number, inner in numbered:
                    if inner.split()[:2] == ["END", "COMPONENTS"]:
                        break
                    body.append((inner_number, inner))
                else:
                    raise InputError(f"{path}:{number}: COMPONENTS section never ends")
                for start, statement in statements(body, path):
                    design["components"].append(parse_component(start, statement, path))
                continue
            if keyword not in HEADER_STATEMENTS:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            text = line
            while ";" not in text.split() and not text.rstrip().endswith(";"):
                try:
                    _, more = next(numbered)
                except StopIteration:
                    raise InputError(f"{path}:{number}: {keyword} statement never ends")
                text += " " + more
            words = text.replace(";", " ; ").split()
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise InputError(f"{path}:{number}: unparsed UNITS: {line.strip()}")
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if len(points) < 2:
                    raise InputError(f"{path}:{number}: unparsed DIEAREA: {line.strip()}")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                match = re.match(
                    r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                    r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text.strip())
                if not match:
                    raise InputError(f"{path}:{number}: unparsed ROW: {line.strip()[:120]}")
                _, site, x, y, orient, across, up, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(across), int(up),
                                       int(step_x or 0), int(step_y or 0)))
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != len(design["components"]):
        raise InputError(f"{path}: COMPONENTS declares {declared}, read {len(design['components'])}")
    if design["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, connections=False):
    """Instances of a flat structural Verilog netlist as (name, master), or
    with connections as (name, master, {pin: net}) and a list of assigns."""
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = 0
    instances = []
    assigns = []
    declaration = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|endmodule)\b")
    assignment = re.compile(r"^assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(.+)$", re.S)
    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)\s*(?:,|$)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if declaration.match(statement):
            continue
        match = assignment.match(statement)
        if match:
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {' '.join(statement.split())[:120]}")
        name, master = net_name(match.group(2)), match.group(1)
        if not connections:
            instances.append((name, master))
            continue
        body = match.group(3).strip()
        pins = {}
        position = 0
        for connection in pin.finditer(body):
            if body[position:connection.start()].strip():
                raise InputError(f"{path}: unparsed connection of {name}: {body[position:connection.start()][:80]}")
            pins[connection.group(1)] = net_name(connection.group(2))
            position = connection.end()
        if body[position:].strip():
            raise InputError(f"{path}: unparsed connection of {name}: {body[position:][:80]}")
        instances.append((name, master, pins))
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist has one")
    return (instances, assigns) if connections else instances


def design_instances(path):
    """Instances of a DEF or a flat Verilog netlist (.v, .v.gz, .sv) as (name, master)."""
    if path.endswith((".v", ".v.gz", ".sv")):
        return read_netlist(path)
    return [(name, master) for name, master, _ in read_def(path)["components"]]
