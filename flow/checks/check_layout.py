#!/usr/bin/env python3
# =============================================================================
# check_layout.py
# Placed layout against the floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from settings import lef_macros, number, read_settings, split_tcl_list  # noqa: E402

EDGES = {"south", "north", "west", "east"}


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")



def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def location(words, keys=("PLACED", "FIXED", "COVER")):
    for index, word in enumerate(words):
        if word in keys and words[index + 1] == "(":
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for words in statements(text, "COMPONENTS"):
        place = location(words)
        components[words[1]] = {
            "master": words[2],
            "place": (place[0] / units, place[1] / units, place[2]) if place else None,
        }

    pins = {}
    for words in statements(text, "PINS"):
        place = location(words)
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        pins[plain(words[1])] = {
            "net": words[words.index("NET") + 1] if "NET" in words else None,
            "layer": layer,
            "place": (place[0] / units, place[1] / units) if place else None,
        }

    nets = {}
    for words in statements(text, "NETS"):
        members, index = [], 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = members

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, max(count_y, 1)))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows}


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def box(component, macros):
    x, y, orientation = component["place"]
    width, height = macros[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(place, die, tolerance=0.5):
    x, y = place
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def check_utilization(report, layout, macros, settings, outline):
    cells = [component for component in layout["components"].values()
             if macros[component["master"]]["class"] == "CORE" and not component["master"].startswith("TAPCELL")]
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in cells)
    core_area = sum(width * 0.27 * count for _, _, width, count in layout["rows"])
    x0, y0, x1, y1 = outline["core"]
    floorplan_area = (x1 - x0) * (y1 - y0)
    target = number(settings, "utilization")
    planned = outline["scan_area"] * number(settings, "growth") / floorplan_area
    placed = cell_area / floorplan_area
    report.check(abs(planned - target) <= 0.01,
                 f"utilization planned for the tree and repair {planned:.3f}, target {target:.2f}")
    report.check(placed <= target,
                 f"utilization placed {placed:.3f} ({cell_area:.0f} of {floorplan_area:.0f} um2), at most {target:.2f}")
    report.check(core_area > 0, f"rows cover {core_area:.0f} um2")


def check_pins(report, layout, settings, outline):
    die, pins = layout["die"], layout["pins"]
    expected = {}
    groups = split_tcl_list(settings["pin_groups"])
    for edge, patterns in zip(groups[0::2], groups[1::2]):
        edge = edge.split("/")[0]
        for name in pins:
            if matches(name, split_tcl_list(patterns)):
                expected[name] = edge
    first = int(settings["scan_first_chain"])
    for chain in range(first, first + int(settings["scan_chains"])):
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            expected[name] = settings["chain_pin_edge"]
    for name in split_tcl_list(settings["clock_pins"]):
        expected[name] = "north"
    if "lane_slots" in outline:
        lane_patterns = split_tcl_list(settings["lane_pin_group"])
        for lane, (x, _, _) in enumerate(outline["lane_slots"]):
            for name in pins:
                for pattern in lane_patterns:
                    if "{chain}" in pattern:
                        wanted = [pattern.replace("{chain}", str(4 * lane + chain)) for chain in range(4)]
                    else:
                        wanted = [pattern.replace("{lane}", str(lane))]
                    if matches(name, wanted):
                        expected[name] = ("south", x, x + outline["lane_width"])

    misplaced = []
    for name, pin in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        want = expected.get(name)
        if want is None:
            misplaced.append(f"{name} belongs to no interface")
            continue
        if pin["place"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        edge = pin_edge(pin["place"], die)
        if isinstance(want, tuple):
            edge_wanted, low, high = want
            if edge != edge_wanted or not low <= pin["place"][0] <= high:
                misplaced.append(f"{name} at {pin['place']} is not under its lane ({low:.1f} to {high:.1f})")
        elif edge != want:
            misplaced.append(f"{name} is on the {edge} edge, not the {want}")
    report.check(not misplaced, f"{len(pins)} pins on their edges" + "".join(f"\n      {m}" for m in misplaced[:20]))

    middle = (die[0] + die[2]) / 2
    for name in split_tcl_list(settings["clock_pins"]):
        place = pins.get(name, {}).get("place")
        report.check(place is not None and abs(place[0] - middle) <= 4.0,
                     f"{name} within 4 um of the north centre ({place[0] if place else None})")


def check_layers(report, layout, settings, limits):
    order = [f"M{index}" for index in range(1, 10)]
    top = settings["top_layer"]
    limit = limits.get("top_layer")
    report.check(limit is None or limit == top, f"routing top layer {top}, limit {limit}")
    for name in ("signal_layers", "clock_layers"):
        high = settings[name].split("-")[-1]
        report.check(order.index(high) <= order.index(top), f"{name} {settings[name]} stay at or below {top}")
    high_pins = [name for name, pin in layout["pins"].items()
                 if pin["layer"] and name not in ("VDD", "VSS") and pin["layer"] in order
                 and order.index(pin["layer"]) > order.index(top)]
    report.check(not high_pins, f"signal pins at or below {top}" + (f": {high_pins[:5]}" if high_pins else ""))
    supply = [pin["layer"] for name, pin in layout["pins"].items() if name in ("VDD", "VSS")]
    report.check(all(layer == settings["supply_pin_layer"] for layer in supply),
                 f"supply pins on {settings['supply_pin_layer']} ({sorted(set(supply)) or 'none'})")


def check_macros(report, layout, macros, settings, outline):
    blocks = {name: c for name, c in layout["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    if "lane_slots" not in outline:
        report.check(not blocks, f"no macros in the lane ({len(blocks)})")
        return
    halo = number(settings, "macro_halo")
    step_x, step_y = number(settings, "step_x"), number(settings, "step_y")

    def by_index(names):
        return sorted(names, key=lambda n: [int(d) for d in re.findall(r"\d+", plain(n))])

    lanes = by_index([n for n, c in blocks.items() if c["master"] == settings["lane_master"]])
    rams = [n for n, c in blocks.items() if c["master"] == settings["ram_master"]]
    banks = by_index([n for n in rams if fnmatch.fnmatchcase(plain(n), settings["bank_pattern"])])
    stores = by_index([n for n in rams if n not in banks])
    report.check(len(lanes) == int(settings["lanes"]) and len(banks) == int(settings["lanes"])
                 and len(stores) == int(settings["stores"]),
                 f"{len(lanes)} lanes, {len(banks)} banks, {len(stores)} stores")

    for name, component in blocks.items():
        x, y, _ = component["place"]
        on_steps = abs(x / step_x - round(x / step_x)) < 1e-3 and abs(y / step_y - round(y / step_y)) < 1e-3
        report.check(on_steps, f"{plain(name)} at ({x}, {y}) on the {step_x} x {step_y} um steps")

    for lane, bank in zip(lanes, banks):
        index = lanes.index(lane)
        want = "FN" if index % 2 == 0 else "N"
        lane_box, bank_box = box(blocks[lane], macros), box(blocks[bank], macros)
        above = bank_box[1] > lane_box[3] and bank_box[0] >= lane_box[0] - 0.01 and bank_box[2] <= lane_box[2] + 0.01
        report.check(blocks[bank]["place"][2] == want and above,
                     f"bank of lane {index} is {blocks[bank]['place'][2]} (wants {want}) above its lane")
    report.check([blocks[lane]["place"][0] for lane in lanes] == sorted(blocks[lane]["place"][0] for lane in lanes),
                 "lane 0 at the west, the others in order")

    boxes = {name: box(c, macros) for name, c in blocks.items()}
    die = layout["die"]
    inside = all(b[0] >= die[0] and b[1] >= die[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    report.check(inside, "macros inside the die")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, f"macros apart ({len(overlaps)} overlaps)")

    # Nearest neighbours along x and along y, facing each other over a channel
    narrow, wide = number(settings, "max_channel"), number(settings, "logic_channel")
    odd = []
    for a in names:
        for axis in (0, 1):
            other = 1 - axis
            gaps = [boxes[b][axis] - boxes[a][axis + 2] for b in names if b != a
                    and boxes[b][axis] >= boxes[a][axis + 2]
                    and boxes[a][other] < boxes[b][other + 2] and boxes[b][other] < boxes[a][other + 2]]
            if gaps and narrow < min(gaps) < wide:
                odd.append(f"{plain(a)} has a {min(gaps):.2f} um channel along {'xy'[axis]}")
    report.check(not odd, f"channels at most {narrow} um or at least {wide} um" + "".join(f"\n      {o}" for o in odd))

    intruders = []
    for name, component in layout["components"].items():
        if name in blocks or component["place"] is None:
            continue
        cell = box(component, macros)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if cell[0] < x1 + halo and x0 - halo < cell[2] and cell[1] < y1 + halo and y0 - halo < cell[3]:
                intruders.append(f"{plain(name)} in the halo of {plain(macro)}")
                break
    report.check(not intruders, f"no cell within the {halo} um halos" + "".join(f"\n      {i}" for i in intruders[:10]))


def check_chains(report, layout, settings):
    components, nets, pins = layout["components"], layout["nets"], layout["pins"]
    scan = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    reader = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin == "SI" and inst in scan:
                reader.setdefault(net, []).append(inst)
    output = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin in ("QN", "Q", "Y"):
                output[inst] = net

    # Repair may leave a string of buffers on a chain's long first or last wire
    def reaches_port(net, port, depth=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if depth < 16 and pin == "A" and components.get(inst, {}).get("master", "").startswith("BUF"):
                if reaches_port(output.get(inst), port, depth + 1):
                    return True
        return False

    def next_flops(net, depth=0):
        """Scan flops whose SI this net reaches, through buffers only."""
        found = list(reader.get(net, []))
        if depth < 16:
            for inst, pin in nets.get(net, []):
                if pin == "A" and components.get(inst, {}).get("master", "").startswith("BUF"):
                    found += next_flops(output.get(inst), depth + 1)
        return found

    first = int(settings["scan_first_chain"])
    count = int(settings["scan_chains"])
    pattern = settings["sync_first_stage"]
    stitched, lengths = set(), []
    for chain in range(first, first + count):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = pins.get(port_in, {}).get("net")
        order = []
        while True:
            following = next_flops(net)
            if len(following) != 1 or following[0] in stitched:
                break
            inst = following[0]
            stitched.add(inst)
            order.append(inst)
            net = output.get(inst)
        ends_at_port = bool(order) and reaches_port(net, port_out)
        last = plain(order[-1]) if order else None
        lengths.append(len(order))
        report.check(ends_at_port, f"chain {chain}: {len(order)} flops from {port_in} to {port_out}")
        report.check(last is not None and not fnmatch.fnmatchcase(last, pattern),
                     f"chain {chain} ends on {last}, no synchronizer first stage")
    report.check(stitched == scan, f"{len(stitched)} of {len(scan)} scan flops in {count} chains")
    if lengths and min(lengths):
        report.check(max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)),
                     f"chain lengths balanced ({min(lengths)} to {max(lengths)})")


def read_limits(level):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", f"{level}.limits.toml")
    limits, section = {}, None
    if os.path.exists(path):
        for line in open(path):
            line = line.split("#")[0].strip()
            if line.startswith("["):
                section = line.strip("[]")
            elif section == "routing" and "=" in line:
                key, value = (part.strip() for part in line.split("=", 1))
                limits[key] = value.strip('"')
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.level)
    macros = lef_macros(args.lef)
    layout = read_def(args.def_file)
    outline = json.load(open(args.outline))
    if "lane_slots" in outline:
        outline["lane_width"] = macros[settings["lane_master"]]["size"][0]
    unknown = sorted({c["master"] for c in layout["components"].values()} - set(macros))
    if unknown:
        sys.exit(f"no LEF for {unknown[:5]}")

    report = Report()
    if "scan_area" in outline:
        check_utilization(report, layout, macros, settings, outline)
    check_pins(report, layout, settings, outline)
    check_layers(report, layout, settings, read_limits(args.level))
    check_macros(report, layout, macros, settings, outline)
    check_chains(report, layout, settings)

    print(f"{len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
