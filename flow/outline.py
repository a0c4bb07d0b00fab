#!/usr/bin/env python3
# =============================================================================
# outline.py
# Frozen die, core and macro slots
# =============================================================================

import argparse
import json
import math
import re

from settings import lef_macros, netlist_masters, number, read_settings, split_tcl_list

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 3)


def scan_area(netlist, macros):
    """Cell area of the netlist once every flop has its scan twin."""
    area, flops, cells = 0.0, 0, 0
    for master, count in netlist_masters(netlist).items():
        twin = SCAN_TWIN.match(master)
        if twin:
            flops += count
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        if master not in macros:
            raise SystemExit(f"no LEF for {master}")
        if macros[master]["class"] == "BLOCK":
            continue
        width, height = macros[master]["size"]
        area += count * width * height
        cells += count
    return area, flops, cells


def frozen_die(settings):
    width, height = (float(value) for value in split_tcl_list(settings["die_size"]))
    return width, height


def lane_outline(settings, netlist, macros):
    site_width, row_height = macros["site"]
    width, height = frozen_die(settings)
    margin = number(settings, "core_margin")
    core_width, core_height = width - 2 * margin, height - 2 * margin
    if snap_up(core_width, site_width) != round(core_width, 3) or snap_up(core_height, row_height) != round(core_height, 3):
        raise SystemExit(f"core of {core_width:.3f} x {core_height:.3f} um is off the {site_width} x {row_height} um sites")

    # The netlist only gives the utilization that it implies in that outline
    area, flops, cells = scan_area(netlist, macros)
    growth = number(settings, "growth")
    planned = area * growth / (core_width * core_height)
    print(f"utilization planned {planned:.3f} in the frozen {width:.3f} x {height:.3f} um outline, "
          f"target {number(settings, 'utilization'):.2f}")
    return {
        "cells": cells, "flops": flops, "scan_area": round(area, 3),
        "core_area_target": round(area * growth / number(settings, "utilization"), 3),
        "utilization_planned": round(planned, 3),
        "core": [margin, margin, round(width - margin, 3), round(height - margin, 3)],
        "die": [0.0, 0.0, width, height],
    }


def top_outline(settings, macros):
    step_x, step_y = number(settings, "step_x"), number(settings, "step_y")
    lane_width, lane_height = macros[settings["lane_master"]]["size"]
    ram_width, ram_height = macros[settings["ram_master"]]["size"]
    margin, gap = number(settings, "edge_margin"), number(settings, "lane_gap")
    tier_gap = number(settings, "tier_gap")
    lanes, stores = int(settings["lanes"]), int(settings["stores"])

    # Lane row along the south edge, lane 0 at the west
    width, height = frozen_die(settings)
    lane_y = snap_up(margin, step_y)
    lane_slots = [[snap_up(margin + index * (lane_width + gap), step_x), lane_y, "R0"] for index in range(lanes)]

    # Bank row: facing pairs above their lanes, even banks mirrored with pins to the east
    bank_y = snap_up(lane_y + lane_height + tier_gap, step_y)
    bank_slots = []
    for index, (x, _, _) in enumerate(lane_slots):
        if index % 2 == 0:
            bank_slots.append([x, bank_y, "MY"])
        else:
            bank_slots.append([snap_down(x + lane_width - ram_width, step_x), bank_y, "R0"])

    # North tier: store macros at the east end, west to east as store_layout
    # gives them (orientation, then the channel to the next)
    north_y = snap_up(bank_y + ram_height + number(settings, "north_gap"), step_y)
    layout = split_tcl_list(settings["store_layout"])
    orients, channels = layout[0::2], [float(value) for value in layout[1::2]]
    if len(orients) != stores or len(channels) != stores - 1:
        raise SystemExit(f"store_layout gives {len(orients)} stores and {len(channels)} channels for {stores} stores")
    store_slots, right = [], width - margin
    for index in reversed(range(stores)):
        x = snap_down(right - ram_width, step_x)
        store_slots.insert(0, [x, north_y, orients[index]])
        if index:
            right = x - channels[index - 1]

    # The slots must leave the edge margin inside the frozen die
    used_width = snap_up(lane_slots[-1][0] + lane_width + margin, step_x)
    used_height = snap_up(north_y + ram_height + number(settings, "north_margin"), step_y)
    if used_width > width or used_height > height:
        raise SystemExit(f"slots need {used_width:.3f} x {used_height:.3f} um, beyond the frozen {width:.3f} x {height:.3f} um die")

    core_margin = number(settings, "core_margin")
    return {
        "die": [0.0, 0.0, width, height],
        "core": [core_margin, core_margin, round(width - core_margin, 3), round(height - core_margin, 3)],
        "lane_slots": lane_slots, "bank_slots": bank_slots, "store_slots": store_slots,
    }


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.level)
    macros = lef_macros(args.lef)
    for path in args.lef:
        with open(path) as lef:
            site = re.search(r"^SITE \S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M)
        if site:
            macros["site"] = (float(site.group(1)), float(site.group(2)))
            break

    if args.netlist:
        outline = lane_outline(settings, args.netlist, macros)
    else:
        outline = top_outline(settings, macros)

    with open(args.json, "w") as out:
        json.dump(outline, out, indent=2)
    with open(args.tcl, "w") as out:
        for name, value in outline.items():
            out.write(f"set {name} {tcl_value(value)}\n")
    print(json.dumps(outline))


if __name__ == "__main__":
    main()
