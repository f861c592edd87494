#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import pathlib
import re
import sys
import tkinter
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FACING = {"N": "west", "FN": "east", "S": "east", "FS": "west"}


def read_settings(level):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{ROOT / 'flow' / 'settings' / (level + '.tcl')}}}")

    def value(name):
        return interpreter.eval(f"set {name}")

    def words(name):
        return list(interpreter.splitlist(value(name)))

    return value, words, interpreter


def read_lef_masters():
    masters = {}
    lef = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    for path in list(lef.glob("*.lef")) + list((ROOT / "build").glob("*/views/*.lef")):
        name = None
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and fields[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[:1] == ["SIZE"]:
                masters[name]["width"] = float(fields[1])
                masters[name]["height"] = float(fields[3])
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", corners)]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    die = [min(xs), min(ys), max(xs), max(ys)]
    # A die of four or more corners other than a box has its notch at the inner corner
    inner = [point for point in points if point[0] not in (die[0], die[2]) and point[1] not in (die[1], die[3])]
    die.append(inner[0] if inner else None)
    parts = sections(text)
    components = {}
    for item in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, float(x) / units, float(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    for item in parts.get("PINS", []):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = (
            layer.group(1) if layer else None,
            (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            use.group(1) if use else "SIGNAL",
        )
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, y / units + 0.27))
    special_layers = set(re.findall(r"\b(M\d|Pad)\b", " ".join(parts.get("SPECIALNETS", []))))
    nets = {}
    for item in parts.get("NETS", []):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    return die, components, pins, special_layers, nets, rows


def box(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def trace_back(net, nets, components, index={}):
    """The driver of a net, followed back through buffers and pairs of inverters:
    (instance, pin) or ("PIN", port), or None where an odd number of inverters stands between."""
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        driver = next(((inst, pin) for inst, pin in nets.get(net, [])
                       if pin in OUTPUT_PINS and inst != "PIN"), None)
        if driver is None:
            driver = next(((inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN"), None)
            return None if inverted else driver
        master = components.get(driver[0], ("",))[0]
        if re.match(r"INV", master):
            inverted = not inverted
        elif not re.match(r"(BUF|HB)", master):
            return None if inverted else driver
        if id(nets) not in index:
            index.clear()
            index[id(nets)] = {inst: name for name, connections in nets.items() for inst, pin in connections if pin == "A"}
        net = index[id(nets)].get(driver[0])
    return None


def check_chains(scan, components, nets, longest):
    """Follows each chain from its scan input through SI and QN, and through buffers."""
    feeds = {inst: net for net, connections in nets.items() for inst, pin in connections if pin == "SI"}
    sources = {inst: trace_back(net, nets, components) for inst, net in feeds.items()}
    if not any(source and source[0] == "PIN" for source in sources.values()):
        faults = [f"scan flop {inst} has SI from {source}, not from its own QN"
                  for inst, source in sources.items() if source != (inst, "QN")]
        print(f"scan: {len(scan)} scan flops, chains not stitched yet")
        return faults[:10]
    faults = []
    following = {}
    for inst, source in sources.items():
        following.setdefault(source, []).append(inst)
    ends = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" and pin.startswith("scan_out"):
                ends[trace_back(net, nets, components)] = pin
    on_chain = set()
    inputs = sorted({source for source in sources.values() if source and source[0] == "PIN"})
    for start in inputs:
        link, length = start, 0
        while len(following.get(link, [])) == 1 and length <= len(scan):
            inst = following[link][0]
            length += 1
            on_chain.add(inst)
            link = (inst, "QN")
        if link not in ends:
            faults.append(f"the chain from {start[1]} ends at {link}, not at a scan output")
        if length > longest:
            faults.append(f"the chain from {start[1]} has {length} flops, over {longest}")
    missing = scan - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    print(f"scan: {len(scan)} scan flops on {len(inputs)} chains")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--legal", action="store_true", help="the cells are legalized, so none may lie in a keep-out")
    arguments = parser.parse_args()

    value, words, interpreter = read_settings(arguments.level)
    masters = read_lef_masters()
    die, components, pins, special_layers, nets, rows = read_def(arguments.def_path)
    limits = tomllib.loads((ROOT / "signoff" / f"{arguments.level}.limits.toml").read_text())
    faults = []

    # Placement
    unplaced = [name for name, item in components.items() if item[1] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    # Utilization of a partition: cells, taps and macros over the core
    margin = float(value("core_margin"))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    notch = die[4]
    if interpreter.eval("info exists utilization") == "1":
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(masters[item[0]]["width"] * masters[item[0]]["height"] for item in components.values())
        utilization = 100 * used / core_area
        target = 100 * float(value("utilization"))
        print(f"utilization {utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}%")
        if utilization > target + 1:
            faults.append(f"utilization {utilization:.1f}% is over the target of {target:.0f}%")
        if utilization < target - 12:
            faults.append(f"utilization {utilization:.1f}% is far under the target of {target:.0f}%, the outline is oversized")

    # Channels between the partitions of a top: at most the specification's 12 um
    if interpreter.eval("info exists partitions") == "1":
        blocks = {name: box(item, masters) for name, item in components.items()
                  if item[0] in words("partitions")}
        for name, first in blocks.items():
            for other, second in blocks.items():
                if name >= other:
                    continue
                beside = first[1] < second[3] and second[1] < first[3]
                above = first[0] < second[2] and second[0] < first[2]
                gap = max(second[0] - first[2], first[0] - second[2]) if beside else \
                    max(second[1] - first[3], first[1] - second[3]) if above else None
                between = [third for third, box3 in blocks.items() if third not in (name, other)
                           and overlaps(box3, (min(first[0], second[0]), min(first[1], second[1]),
                                               max(first[2], second[2]), max(first[3], second[3])))]
                if gap is not None and not between and gap > 12 + 1e-6:
                    faults.append(f"the channel between {name} and {other} is {gap:.1f} um, over 12")
        print(f"partitions: {len(blocks)}, channels held to 12 um")

    # Macros: in the core, in an orientation whose pin edge faces a free channel, with their keep-outs clear
    macros = {name: item for name, item in components.items() if masters[item[0]]["class"].startswith("BLOCK")}
    halo = float(value("macro_halo"))
    channel = float(value("macro_channel")) if macros else 0.0
    boxes = {name: box(item, masters) for name, item in macros.items()}
    for name, item in macros.items():
        left, bottom, right, top = boxes[name]
        if left < core[0] - 1e-6 or bottom < core[1] - 1e-6 or right > core[2] + 1e-6 or top > core[3] + 1e-6:
            faults.append(f"macro {name} lies outside the core")
        if item[4] not in FACING:
            faults.append(f"macro {name} is turned ({item[4]}), so its pins leave the M4 direction")
            continue
        if FACING[item[4]] == "west":
            front = (left - channel, bottom, left, top)
        else:
            front = (right, bottom, right + channel, top)
        if front[0] < core[0] - 1e-6 or front[2] > core[2] + 1e-6:
            faults.append(f"macro {name} has its pins within {channel} um of the core edge")
        blocking = [other for other in boxes if other != name and overlaps(front, boxes[other])]
        if blocking:
            faults.append(f"macro {name} has its pins facing {blocking[0]} across less than {channel} um")
    # Keep-outs: no row reaches into one, and once legal no cell lies in one
    keep_outs = {name: (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)
                 for name, b in boxes.items()}
    crossing = [row for row in rows if any(overlaps(row, keep_out) for keep_out in keep_outs.values())]
    if crossing:
        faults.append(f"{len(crossing)} rows reach into the {halo} um keep-outs of the macros")
    if arguments.legal:
        intruders = 0
        for name, item in components.items():
            if name in macros or item[1] == "UNPLACED":
                continue
            cell = box(item, masters)
            if any(overlaps(cell, keep_out) for keep_out in keep_outs.values()):
                intruders += 1
        if intruders:
            faults.append(f"{intruders} cells inside the {halo} um keep-outs of the macros")
    print(f"macros: {len(macros)}, keep-outs {halo} um, channels {channel} um")

    # Pins by edge, on the pin layers
    edges = {"west": words("pins_west"), "east": words("pins_east"),
             "north": words("pins_north"), "south": words("pins_south")}
    if notch:
        edges["notch"] = words("pins_notch")
    pin_layers = words("pin_layers")
    for name, (layer, place, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        exact = [edge for edge, patterns in edges.items() if name in patterns]
        wanted = exact or [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            faults.append(f"pin {name} has no edge in the settings")
            continue
        if place is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if notch:
            distances["notch"] = min(abs(x - notch[0]) if y >= notch[1] else 1e9,
                                     abs(y - notch[1]) if x >= notch[0] else 1e9)
        edge = min(distances, key=distances.get)
        if edge != wanted[0]:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted[0]}")
        if layer not in pin_layers:
            faults.append(f"pin {name} is on {layer}, not on {' or '.join(pin_layers)}")
    print(f"pins: {len(pins)} checked against their edges")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    lowest, highest = value("routing_layers").split("-")
    if LAYERS.index(highest) > LAYERS.index(top_layer):
        faults.append(f"routing reaches {highest}, above the limit's {top_layer}")
    if value("supply_pin_layer") != supply_layer:
        faults.append(f"supply pins on {value('supply_pin_layer')}, the limit says {supply_layer}")
    for layer in special_layers:
        if LAYERS.index(layer) > LAYERS.index(supply_layer):
            faults.append(f"the power grid reaches {layer}, above {supply_layer}")
    for name, (layer, _, use) in pins.items():
        if layer and use not in ("POWER", "GROUND") and LAYERS.index(layer) > LAYERS.index(top_layer):
            faults.append(f"pin {name} is on {layer}, above {top_layer}")
    print(f"layers: signals {lowest} to {highest}, supply pins on {supply_layer}")

    # Scan: every flop a scan flop but the synchronizers, every SE on scan_en, and the chains
    excluded = words("scan_exclude")
    plain = [name for name, item in components.items()
             if re.match(r"DFF[HL]QNx\d", item[0]) and not any(fnmatch.fnmatchcase(name, p) for p in excluded)]
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {plain[0]}")
    scan = {name for name, item in components.items() if re.match(r"SDF[HL]x\d", item[0])}
    enable_nets = {net for net, connections in nets.items() if any(pin == "SE" for _, pin in connections)}
    enabled = {net for net in enable_nets if trace_back(net, nets, components) == ("PIN", "scan_en")}
    off = [inst for net in enable_nets - enabled for inst, pin in nets[net] if pin == "SE"]
    if off:
        faults.append(f"{len(off)} scan flops with SE off scan_en, first {off[0]}")
    faults.extend(check_chains(scan, components, nets, int(value("scan_chain_length"))))

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"floorplan check of {arguments.def_path}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
