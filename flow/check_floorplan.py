#!/usr/bin/env python3
"""Floorplan and scan targets of a placed DEF"""

import math
import re
import sys
from collections import defaultdict

WEST_PORTS = ("fft_",)
EAST_PORTS = ("dm_",)
SOUTH_PORTS = ("s_axi_", "scan_", "clk", "rst_n", "axi_clk", "axi_rst_n")
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M8", "M9"}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(paths):
    # A level's own settings come after dcmb's and override them
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                masters[name]["pins"][pin] = words[1]
    return masters


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": defaultdict(set)}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section, body = words[0], []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if not text.startswith("-"):
            continue
        words = text.split()
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][name] = {
                "master": words[2],
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            }
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][name] = {
                "layers": set(re.findall(r"\+ LAYER (\w+)", text)),
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
                "use": (re.search(r"\+ USE (\w+)", text) or [None, "SIGNAL"])[1],
            }
        elif section == "NETS":
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
        elif section == "SPECIALNETS":
            design["special"][name] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", text))


def layer_number(layer):
    return int(layer[1:]) if layer.startswith("M") else 99


def main():
    def_path = sys.argv[1]
    settings_paths = [path for path in sys.argv[2:] if path.endswith(".tcl")]
    lef_paths = [path for path in sys.argv[2:] if not path.endswith(".tcl")]
    settings = read_settings(settings_paths)
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    dbu = design["dbu"]
    components = design["components"]

    # Outline and utilization
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    site = float(settings["site_width"]) * dbu
    row_height = float(settings["row_height"]) * dbu
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_width = (core_x1 - core_x0) / dbu
    core_height = (core_y1 - core_y0) / dbu
    aspect = core_width / core_height
    check(float(settings["utilization"]) == 0.63, f"starting utilization {settings['utilization']} (target 0.63)")
    check(abs(aspect - 1.6) <= 0.016, f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (1.6, long side east-west)")

    used = 0.0
    macros = {}
    for name, component in components.items():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            used += width * height
        elif master["class"].startswith("BLOCK"):
            used += width * height
            macros[name] = component
    utilization = used / (core_width * core_height)
    low, high = (float(value) for value in settings["placed_utilization_range"].split())
    check(low <= utilization <= high, f"placed utilization {utilization:.3f} (between {low} and {high})")

    # Macros: orientation, grid, keep-outs
    halo = float(settings["macro_halo"]) * dbu
    boxes = {}
    turned = []
    off_grid = []
    for name, component in macros.items():
        x, y, orient = component["place"]
        width, height = masters[component["master"]]["size"]
        boxes[name] = (x, y, x + width * dbu, y + height * dbu)
        if orient not in ("N", "FN"):
            turned.append(f"{name} {orient}")
        if (x - core_x0) % site:
            off_grid.append(name)
    check(not turned, f"macros at R0 or MY only ({len(turned)} not: {turned[:3]})")
    check(not off_grid, f"macros on the site grid ({len(off_grid)} off: {off_grid[:3]})")
    weights = {name: box for name, box in boxes.items() if macros[name]["master"] == settings["weight_master"]}
    weight_count = int(settings["weight_macro_count"])
    macro_count = weight_count + int(settings["buffer_macro_count"])
    check(len(weights) == weight_count and len(boxes) == macro_count,
          f"{len(weights)} weight macros of {weight_count}, {len(boxes)} macros of {macro_count}")
    north = sorted((box for box in weights.values() if box[3] >= core_y1 - row_height), key=lambda box: box[0])
    lift = float(settings["south_row_lift"]) * dbu
    south = sorted((box for box in weights.values() if core_y0 + lift <= box[1] <= core_y0 + lift + row_height), key=lambda box: box[0])
    # Six weight macros make a row, the first along the north edge and a
    # second along the south edge
    rows = [("north", north)]
    if weight_count > 6:
        check(len(north) == 6 and len(south) == 6, f"weight rows on the north edge ({len(north)}) and {settings['south_row_lift']} um above the south edge ({len(south)})")
        rows.append(("south", south))
    else:
        check(len(north) == 6 and len(north) == len(weights), f"one weight row on the north edge ({len(north)} of {len(weights)})")
    for edge, row in rows:
        orients = [macros[name]["place"][2] for box in row for name in weights if weights[name] == box]
        check(orients == ["FN", "N"] * 3, f"{edge} row in facing pairs, MY then R0: {' '.join(orients)}")
        channels = [(row[2 * pair + 1][0] - row[2 * pair][2]) / dbu for pair in range(len(row) // 2)]
        check(all(12.0 <= channel <= 18.0 for channel in channels), f"{edge} pin channels {channels} um (about 14)")

    overlaps = [(first, second) for index, first in enumerate(sorted(boxes)) for second in sorted(boxes)[index + 1:]
                if boxes[first][0] < boxes[second][2] and boxes[second][0] < boxes[first][2]
                and boxes[first][1] < boxes[second][3] and boxes[second][1] < boxes[first][3]]
    check(not overlaps, f"no macro overlaps another ({len(overlaps)} pairs: {overlaps[:2]})")

    intruders = []
    for name, component in components.items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or component["place"] is None:
            continue
        x, y, _ = component["place"]
        width, height = master["size"]
        for box in boxes.values():
            if x < box[2] + halo and x + width * dbu > box[0] - halo and y < box[3] + halo and y + height * dbu > box[1] - halo:
                intruders.append(name)
                break
    check(not intruders, f"no cell within the {halo / dbu} um keep-out of a macro ({len(intruders)} found: {intruders[:3]})")

    # Pins
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    south_end = min(box[0] for box in south) if south else die_x1
    # With one row the side pins stand below it, beside the band
    side_top = min(box[1] for box in north) if north and len(rows) == 1 else die_y1
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["place"]
        if name.startswith(WEST_PORTS):
            good = x <= die_x0 + dbu and y < side_top
        elif name.startswith(EAST_PORTS):
            good = x >= die_x1 - dbu and y < side_top
        elif name.startswith(SOUTH_PORTS):
            good = y <= die_y0 + dbu and x < south_end
        else:
            good = False
        if not good:
            misplaced.append(name)
    check(not misplaced, f"pins on their edges: fft_ west and dm_ east below y = {side_top / dbu}, AXI, test, clocks and resets south of x = {south_end / dbu} ({len(misplaced)} off: {misplaced[:3]})")

    # Layers
    signal_layers = settings["signal_layers"].split("-") + settings["clock_layers"].split("-")
    check(all(layer_number(layer) <= SIGNAL_TOP for layer in signal_layers), f"signal and clock routing on {settings['signal_layers']}, {settings['clock_layers']} (M1 to M7)")
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    check(all(layer_number(layer) <= SIGNAL_TOP for layer in pin_layers), f"signal pins on {sorted(pin_layers)}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    check(supply_pins == SUPPLY_LAYERS, f"supply pins on {sorted(supply_pins)} (M8 and M9)")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        check(SUPPLY_LAYERS <= layers and all(layer_number(layer) <= 9 for layer in layers), f"{net} straps on {sorted(layers, key=layer_number)}")

    check_scan(design, masters, settings)

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


def check_scan(design, masters, settings):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                continue
            net_of[(instance, pin)] = net
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master(instance):
        return components[instance]["master"]

    def repeater(instance):
        return re.match(r"(BUF|INV|HB)", master(instance)) is not None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        while net:
            if net not in driver:
                return next((port for port, name in port_net.items() if name == net), None)
            source, _ = driver[net]
            pin = "CLK" if master(source).startswith("ICG") else "A" if repeater(source) else None
            if pin is None:
                return None
            net = net_of.get((source, pin))
        return None

    def following(net, pin):
        found = []
        for instance, load_pin in loads.get(net, []):
            if load_pin == pin and master(instance).startswith("SDF"):
                found.append(instance)
            elif load_pin == "A" and repeater(instance):
                found += following(net_of.get((instance, "Y")), pin)
        return found

    def reaches_port(net, port):
        if port_net.get(port) == net:
            return True
        return any(reaches_port(net_of.get((instance, "Y")), port)
                   for instance, pin in loads.get(net, []) if pin == "A" and repeater(instance))

    plain = [name for name, component in components.items() if re.match(r"DFF|DLL|DHL", component["master"])]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain: {plain[:3]})")

    first_stages = set()
    for port in settings["reset_ports"].split():
        first_stages |= set(following(port_net.get(port), "D"))

    chains = []
    ends_on_first = []
    for index in range(int(settings["scan_chains"])):
        members = []
        net = port_net.get(f"scan_in[{index}]")
        while net:
            nxt = following(net, "SI")
            if len(nxt) != 1 or nxt[0] in members:
                break
            members.append(nxt[0])
            net = net_of.get((nxt[0], "QN"))
        ends = bool(members) and reaches_port(net_of.get((members[-1], "QN")), f"scan_out[{index}]")
        chains.append(members)
        domains = {clock_root(instance) for instance in members}
        check(ends and len(domains) == 1 and None not in domains,
              f"chain {index}: {len(members)} flops from scan_in to scan_out on {sorted(map(str, domains))}")
        if members and members[-1] in first_stages:
            ends_on_first.append(index)

    check(not ends_on_first, f"no chain ends on one of the {len(first_stages)} synchronizer first stages ({ends_on_first})")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    stitched = [instance for chain in chains for instance in chain]
    check(len(stitched) == len(set(stitched)) == len(scan_flops), f"{len(stitched)} of {len(scan_flops)} scan flops on a chain, each once")
    lengths = [len(chain) for chain in chains]
    mean = sum(lengths) / len(lengths)
    check(max(lengths) <= math.ceil(1.1 * mean), f"longest chain {max(lengths)} within 10% of the mean {mean:.1f}")


if __name__ == "__main__":
    sys.exit(main())
