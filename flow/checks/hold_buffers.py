#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py
# Hold-buffer report of both levels
# =============================================================================

import argparse
import sys

from skew_schedule import commit

LEVELS = ("sie_lane", "sie_top")
CLASSES = {
    "receive_bus": "receive bus",
    "macro_inputs": "macro inputs",
    "scan": "scan",
    "boundary": "boundary",
    "other": "other",
}
TOTALS = ("cells", "cell_area_um2", "hold_cells", "hold_area_um2", "hold_area_pct", "slvt_pct")


def read_figures(path):
    figures = {"total": {}, "budget": {}, "class": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                if not words:
                    continue
                if words[0] == "level":
                    figures["level"] = words[1]
                elif words[0] in ("total", "budget"):
                    figures[words[0]][words[1]] = float(words[2])
                elif words[0] == "lists":
                    figures["lists"] = int(words[1])
                elif words[0] == "class":
                    figures["class"][words[1]] = (int(words[2]), float(words[3]))
                else:
                    raise ValueError(words[0])
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs="+", required=True, metavar="LEVEL=FILE")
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

    paths = dict(item.split("=", 1) for item in args.figures)
    levels = {}
    for level in LEVELS:
        path = paths.get(level)
        try:
            figures = read_figures(path) if path else None
        except FileNotFoundError:
            figures = None
        complete = (figures is not None and figures.get("level") == level and figures.get("lists")
                    and all(name in figures["total"] for name in TOTALS)
                    and all(name in figures["budget"] for name in ("hold_area_pct", "slvt_pct"))
                    and all(name in figures["class"] for name in CLASSES))
        if not complete:
            judge(False, f"no complete hold-buffer figures for {level} ({path})")
            continue
        levels[level] = figures

    # -------------------------------------------------------------------------
    # Budgets, classes and SLVT share
    # -------------------------------------------------------------------------
    budgets = []
    classes = []
    shares = []
    for level in LEVELS:
        figures = levels.get(level)
        if figures is None:
            budgets.append(f"{level:<9} {'-':>7} {'-':>10} {'-':>6} {'-':>9} {'-':>6} {'-':>6}  FAIL no figures")
            shares.append(f"{level:<9} {'-':>7} {'-':>6} {'-':>6}  FAIL no figures")
            continue
        total = figures["total"]
        budget = figures["budget"]
        verdict = judge(total["hold_area_pct"] < budget["hold_area_pct"],
                        f"{level} hold buffers {total['hold_area_pct']:.2f}% of the cell area, "
                        f"under {budget['hold_area_pct']:.0f}%")
        budgets.append(f"{level:<9} {total['cells']:>7.0f} {total['cell_area_um2']:>10.1f} {total['hold_cells']:>6.0f} "
                       f"{total['hold_area_um2']:>9.1f} {total['hold_area_pct']:>5.2f}% {budget['hold_area_pct']:>5.0f}%  "
                       f"{verdict}")

        counted = sum(count for count, area in figures["class"].values())
        counted_area = sum(area for count, area in figures["class"].values())
        for name, title in CLASSES.items():
            count, area = figures["class"][name]
            classes.append(f"{level:<9} {title:<13} {count:>6} {area:>9.1f} {100.0 * area / total['cell_area_um2']:>6.2f}%")
        agree = counted == total["hold_cells"] and abs(counted_area - total["hold_area_um2"]) < 0.1
        verdict = judge(agree, f"{level}: the classes hold {counted} hold cells, the total is {total['hold_cells']:.0f}")
        classes.append(f"{level:<9} {'all':<13} {counted:>6} {counted_area:>9.1f} "
                       f"{100.0 * counted_area / total['cell_area_um2']:>6.2f}%  {verdict}")

        verdict = judge(total["slvt_pct"] <= budget["slvt_pct"],
                        f"{level} SLVT cells {total['slvt_pct']:.2f}%, at most {budget['slvt_pct']:.0f}%")
        shares.append(f"{level:<9} {total['cells']:>7.0f} {total['slvt_pct']:>5.2f}% {budget['slvt_pct']:>5.0f}%  {verdict}")

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    rule = "=" * 79
    out = [rule, "hold_buffers.rpt", "Hold buffers and SLVT share, by flow/checks/hold_buffers.py", rule, "",
           f"Layouts  {args.layouts}",
           f"Commit   {commit()}",
           "",
           "The figures were taken by flow/checks/figures.tcl from each level's final",
           "layout. Hold buffers are the cells that the repair stages added and listed,",
           "and that still stand. Cell area counts logic cells, without taps, fill and",
           "decaps.",
           "",
           "1  Hold buffers against the budget",
           "",
           "Hold buffers must stay under their share of each level's cell area.",
           "",
           f"{'Level':<9} {'Cells':>7} {'Area um2':>10} {'Hold':>6} {'Hold um2':>9} {'Share':>6} {'Budget':>6}  Verdict",
           "-" * 72]
    out += budgets
    out += ["",
            "2  Hold buffers by the paths they serve",
            "",
            "Each buffer is traced back to the start of its path and forward to the",
            "register, macro or port pins that it feeds, and is counted once, in the",
            "first class that fits: a path from a receive bus port, a path into a",
            "macro, a scan input or enable, a path from or to a port (the lane's pins",
            "count as ports at the top), and any other path. The share is of the",
            "level's cell area, and the classes of a level must add up to its total.",
            "",
            f"{'Level':<9} {'Paths':<13} {'Cells':>6} {'Area um2':>9} {'Share':>7}  Verdict",
            "-" * 56]
    out += classes
    out += ["",
            "3  SLVT share",
            "",
            "SLVT cells are counted against all logic cells of each level.",
            "",
            f"{'Level':<9} {'Cells':>7} {'SLVT':>6} {'Limit':>6}  Verdict",
            "-" * 40]
    out += shares
    out += ["", f"{len(checks)} checks, {len(failures)} failed", ""]
    with open(args.out, "w") as report:
        report.write("\n".join(out))

    for text in failures:
        print(f"FAIL  {text}")
    print(f"hold buffers: {len(checks)} checks, {len(failures)} failed, see {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
