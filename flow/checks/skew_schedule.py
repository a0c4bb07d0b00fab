#!/usr/bin/env python3
# =============================================================================
# skew_schedule.py
# Skew schedule report from the flat clock arrivals
# =============================================================================

import argparse
import os
import subprocess
import sys
from collections import defaultdict

# Limits of the specification (ps)
INSERTION_LIMIT = 595
SKEW_LIMIT = 100
OFFSET_LIMIT = 120
PLAN_TOLERANCE = 15

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SERVES = {
    "bank": "macro input hold, bank read path into the adder and its bypass loop",
    "store": "macro input hold",
    "register": "no macro",
}


def read_figures(path):
    figures = {"plan": {}, "expected": {}, "sinks": defaultdict(dict), "domains": defaultdict(dict),
               "insertion": {}, "unclocked": {}, "shared": {}, "groups": {}, "kinds": {}, "reads": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "corner":
                    figures["corner"] = words[1]
                elif key == "period":
                    figures["period"] = int(words[1])
                elif key == "plan":
                    figures["plan"][(words[1], words[2])] = float(words[3])
                elif key == "expected":
                    figures["expected"][words[1]] = int(words[2])
                elif key == "sink":
                    mode, group, kind, name, arrival = words[1:6]
                    figures["sinks"][mode][name] = float(arrival)
                    figures["groups"][name] = group
                    figures["kinds"][name] = kind
                elif key == "domain":
                    mode, domain, count = words[1], words[2], int(words[3])
                    values = [float(word) for word in words[4:7]] if count else [None] * 3
                    figures["domains"][mode][domain] = (count, *values)
                elif key == "reads":
                    figures["reads"][words[2]] = None if words[3] == "none" else float(words[3])
                elif key == "insertion":
                    figures[key][words[1]] = float(words[2])
                elif key in ("unclocked", "shared"):
                    figures[key][words[1]] = int(words[2])
                else:
                    raise ValueError(key)
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
    return figures


def number(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty=, with local changes"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=int, required=True, help="core clock period of the grade (ps)")
    parser.add_argument("--figures", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--layouts", default="final layouts of sie_lane and sie_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    checks = []

    def judge(ok, text):
        checks.append(text)
        if not ok:
            failures.append(text)
        return "pass" if ok else "FAIL"

    # -------------------------------------------------------------------------
    # Figures of each corner
    # -------------------------------------------------------------------------
    paths = dict(item.split("=", 1) for item in args.figures)
    corners = {}
    for corner in CORNERS:
        path = paths.get(corner)
        try:
            figures = read_figures(path) if path else None
        except FileNotFoundError:
            figures = None
        if figures is None or figures.get("corner") != corner:
            judge(False, f"no clock arrivals at {corner} ({path})")
            continue
        if figures.get("period") != args.period:
            judge(False, f"clock arrivals at {corner} timed at {figures.get('period', 'no')} ps, not {args.period} ps ({path})")
            continue
        corners[corner] = figures

    plan = {}
    expected = {}
    groups = {}
    kinds = {}
    # Every func domain is judged in both modes, and the shift clock as well
    domains = {mode: set() for mode in MODES}
    for figures in corners.values():
        plan.update(figures["plan"])
        expected.update(figures["expected"])
        groups.update(figures["groups"])
        kinds.update(figures["kinds"])
        for mode in MODES:
            domains[mode] |= set(figures["domains"][mode])
            domains[mode] |= set(figures["domains"]["func"])
    order = sorted(domains["shift"], key=lambda name: (name not in domains["func"], name != "core_clk", name))
    sinks = sorted(groups, key=lambda name: ({"bank": 0, "store": 1}.get(kinds[name], 2), name))

    # -------------------------------------------------------------------------
    # Scheduled sinks against the plan
    # -------------------------------------------------------------------------
    counts = []
    for kind in ("bank", "store"):
        found = sum(1 for name in sinks if kinds[name] == kind)
        want = expected.get(kind)
        verdict = judge(found == want, f"{found} scheduled {kind} macro clocks, {want} expected")
        counts.append(f"{kind:<8} {found:>5} {want if want is not None else '-':>8}  {verdict}")

    offsets = []
    reads = []
    for name in sinks:
        for corner in CORNERS:
            figures = corners.get(corner)
            target = plan.get((groups[name], corner))
            arrival = figures["sinks"]["func"].get(name) if figures else None
            reference = figures["domains"]["func"].get("core_clk") if figures else None
            if target is None or arrival is None or reference is None or not reference[0]:
                missing = "plan" if target is None else "arrival" if arrival is None else "core_clk mean"
                judge(False, f"{name} at {corner}: no {missing}")
                offsets.append((name, corner, target, arrival, None, None, f"FAIL no {missing}"))
                continue
            offset = arrival - reference[2]
            error = offset - target
            ok = abs(error) <= PLAN_TOLERANCE and abs(offset) <= OFFSET_LIMIT
            verdict = judge(ok, f"{name} offset {offset:.1f} ps at {corner}, plan {target:.0f} ps")
            offsets.append((name, corner, target, arrival, offset, error, verdict))

            # The read paths as if the macro arrived at the earliest figure
            # that the plan allows, the plan less the tolerance
            slack = figures["reads"].get(name)
            if slack is None:
                judge(False, f"{name} at {corner}: no read path slack")
                reads.append((name, corner, None, None, None, "FAIL no read path"))
                continue
            earliest = target + PLAN_TOLERANCE
            budget = slack - (earliest - offset)
            reads.append((name, corner, slack, earliest, budget,
                          judge(budget >= 0, f"{name} read paths {budget:.1f} ps at {corner} from {earliest:.0f} ps")))

    # -------------------------------------------------------------------------
    # Insertion delay and skew by domain
    # -------------------------------------------------------------------------
    insertions = []
    for mode in MODES:
        for corner in CORNERS:
            figures = corners.get(corner)
            value = figures["insertion"].get(mode) if figures else None
            if value is None or not value:
                insertions.append((mode, corner, None, judge(False, f"no insertion delay in {mode} at {corner}")))
                continue
            insertions.append((mode, corner, value,
                               judge(value <= INSERTION_LIMIT, f"insertion delay {value:.1f} ps in {mode} at {corner}")))

    skews = []
    for domain in order:
        for mode in [mode for mode in MODES if domain in domains[mode]]:
            for corner in CORNERS:
                figures = corners.get(corner)
                entry = figures["domains"][mode].get(domain) if figures else None
                if entry is None or not entry[0]:
                    skews.append((domain, mode, corner, None, judge(False, f"{domain} has no register in {mode} at {corner}")))
                    continue
                spread = entry[3] - entry[1]
                skews.append((domain, mode, corner, entry,
                              judge(spread <= SKEW_LIMIT, f"{domain} skew {spread:.1f} ps in {mode} at {corner}")))

    integrity = []
    for corner, figures in corners.items():
        for mode in MODES:
            unclocked = figures["unclocked"].get(mode)
            integrity.append(f"{corner:<7} {mode:<6} {unclocked if unclocked is not None else '-':>9} "
                             f"{figures['shared'].get(mode, '-'):>8}  "
                             + judge(unclocked == 0, f"{unclocked} register clock pins without an arrival in {mode} at {corner}"))

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    rule = "=" * 79
    out = [rule, os.path.basename(args.out), "Clock schedule at sign-off, by flow/checks/skew_schedule.py", rule, ""]
    out += [f"Layouts  {args.layouts}",
            f"Commit   {commit()}",
            f"Period   core_clk {args.period} ps",
            "",
            "The arrivals were measured by flow/checks/clock_schedule.tcl in flat timing",
            "of both levels with extracted parasitics, one corner a session. An arrival",
            "is the mean of the early and the late arrival from the clock port, in ps.",
            "",
            "1  Scheduled offsets",
            "",
            "The following sinks are clocked early on purpose. Each offset is the",
            "sink's arrival against the mean of the other core_clk registers, in func",
            f"mode, and must lie within {PLAN_TOLERANCE} ps of the plan for its own corner and within",
            f"{OFFSET_LIMIT} ps of the mean.",
            ""]
    out.append(f"{'Sink':<40} {'Kind':<8} {'Group':<8} Serves")
    out.append("-" * 79)
    for name in sinks:
        out.append(f"{name:<40} {kinds[name]:<8} {groups[name]:<8} {SERVES.get(kinds[name], '-')}")
    out.append("")
    out.append("The counts of scheduled macro clocks follow.")
    out.append("")
    out.append(f"{'Macros':<8} {'Found':>5} {'Expected':>8}  Verdict")
    out.append("-" * 34)
    out += counts
    out.append("")
    out.append("The offsets at each corner follow.")
    out.append("")
    out.append(f"{'Sink':<40} {'Corner':<6} {'Plan':>5} {'Arrival':>8} {'Offset':>7} {'Error':>6}  Verdict")
    out.append("-" * 79)
    for name, corner, target, arrival, offset, error, verdict in offsets:
        out.append(f"{name:<40} {corner:<6} {number(target, 0):>5} {number(arrival, 1):>8} "
                   f"{number(offset, 1):>7} {number(error, 1):>6}  {verdict}")

    out += ["", "The paths that start at a scheduled macro are judged as if it arrived at",
            f"the earliest figure that the plan allows, the plan less {PLAN_TOLERANCE} ps: the worst",
            "setup slack of its paths, less the time by which its arrival lies earlier",
            "than that figure.", ""]
    out.append(f"{'Sink':<40} {'Corner':<6} {'Slack':>6} {'Earliest':>8} {'Budget':>7}  Verdict")
    out.append("-" * 79)
    for name, corner, slack, earliest, budget, verdict in reads:
        out.append(f"{name:<40} {corner:<6} {number(slack, 1):>6} {number(earliest, 0):>8} "
                   f"{number(budget, 1):>7}  {verdict}")

    out += ["", "2  Insertion delay", "",
            "The largest late arrival at a core_clk register, macros included, is held",
            f"to {INSERTION_LIMIT} ps through the hierarchy. In shift mode it counts from scan_clk.", ""]
    out.append(f"{'Mode':<6} {'Corner':<6} {'Insertion':>9} {'Limit':>6}  Verdict")
    out.append("-" * 40)
    for mode, corner, value, verdict in insertions:
        out.append(f"{mode:<6} {corner:<6} {number(value, 1):>9} {INSERTION_LIMIT:>6}  {verdict}")

    out += ["", "3  Skew by clock domain", "",
            "A register keeps its func-mode domain in shift mode, where scan_clk also",
            "reaches them all. The scheduled sinks stand apart, and every other",
            f"register of a domain lies within {SKEW_LIMIT} ps.", ""]
    out.append(f"{'Domain':<10} {'Mode':<6} {'Corner':<6} {'Sinks':>7} {'Min':>7} {'Mean':>7} {'Max':>7} {'Skew':>6}  Verdict")
    out.append("-" * 79)
    for domain, mode, corner, entry, verdict in skews:
        if entry is None:
            out.append(f"{domain:<10} {mode:<6} {corner:<6} {0:>7} {'-':>7} {'-':>7} {'-':>7} {'-':>6}  {verdict}")
            continue
        count, low, mean, high = entry
        out.append(f"{domain:<10} {mode:<6} {corner:<6} {count:>7} {low:>7.1f} {mean:>7.1f} {high:>7.1f} "
                   f"{high - low:>6.1f}  {verdict}")

    out += ["", "4  Clock arrivals", "",
            "Every register clock pin must have an arrival. Pins that two clocks reach",
            "are counted, and belong to no domain.", ""]
    out.append(f"{'Corner':<7} {'Mode':<6} {'Unclocked':>9} {'Shared':>8}  Verdict")
    out.append("-" * 41)
    out += integrity

    out += ["", f"{len(checks)} checks, {len(failures)} failed", ""]
    with open(args.out, "w") as report:
        report.write("\n".join(out))

    for text in failures:
        print(f"FAIL  {text}")
    print(f"skew schedule: {len(checks)} checks, {len(failures)} failed, see {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
