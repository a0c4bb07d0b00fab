#!/usr/bin/env python3
# =============================================================================
# endpoint_classes.py
# Failing setup endpoints sorted into classes
# =============================================================================
"""Sort the endpoint lists of flow/checks/endpoints.tcl into classes.

Each list holds one line per endpoint (slack in ps, endpoint, start point of
its worst path). An endpoint takes the first class whose rule matches. A line
that can't be read, or an endpoint that no class takes, fails the run.
"""

import argparse
import re
import sys

LANE = r"g_lane\[\d\]\.u_lane/"
LANE_UNITS = ("u_chip_expander", "u_descrambler", "u_dump", "u_fold", "u_reset", "u_rx_capture",
              "u_rx_fifo", "u_status", "u_wht", "u_window")

# Name, rule on (endpoint, start)
CLASSES = [
    ("stream ready fanout",       lambda end, start: start == "coef_ready"),
    ("stream other",              lambda end, start: end.startswith("u_stream.") or start.startswith("u_stream.")),
    ("bank loop from the macro",  lambda end, start: ".u_bank." in end and ".u_bank.u_bank.u_macro" in start),
    ("bank loop from the select", lambda end, start: ".u_bank." in end and re.search(r"\.u_bank\.use_(held|read)", start)),
    ("bank loop from the held word", lambda end, start: ".u_bank." in end and ".u_bank.g_slot" in start),
    ("bank loop from the sum",    lambda end, start: ".u_bank." in end and ".u_bank.sum" in start),
    ("bank other",                lambda end, start: ".u_bank." in end),
    ("solver scale unit",         lambda end, start: end.startswith("u_solver.") and ".u_scale." in end),
    ("solver other",              lambda end, start: end.startswith("u_solver.")),
    ("code broadcast",            lambda end, start: start.startswith("u_code_gen.") and (re.match(LANE, end) or ".u_lane/" in end)),
    ("lane inside",               lambda end, start: re.match(LANE, end) and re.match(LANE, start)
                                                     and end.split("/")[0] == start.split("/")[0]),
    ("lane boundary",             lambda end, start: re.match(LANE, end) or re.match(LANE, start)
                                                     or "u_lane/" in end or "u_lane/" in start),
    ("code generator",            lambda end, start: end.startswith("u_code_gen.")),
    ("lane port",                 lambda end, start: re.match(r"g_lane\[\d\]\.u_port\.", end)),
    ("store",                     lambda end, start: end.startswith("u_store.")),
    ("configuration",             lambda end, start: end.startswith("u_config.") or start.startswith("u_config.")),
    ("window sample count",       lambda end, start: end.startswith("u_window.")),
    ("fold bins",                 lambda end, start: end.startswith("u_fold")),
    ("lane other",                lambda end, start: end.split(".")[0] in LANE_UNITS),
]


def read_list(path):
    rows = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                sys.exit(f"{path}:{number}: not slack, endpoint and start point")
            try:
                slack = float(words[0])
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{words[0]}' is not a number")
            rows.append((slack, words[1], words[2]))
    return rows


def classify(end, start):
    for name, rule in CLASSES:
        if rule(end, start):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lists", nargs="+", help="LABEL=FILE of endpoints.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="slack under which an endpoint fails (ps)")
    args = parser.parse_args()

    unknown = 0
    for item in args.lists:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"'{item}' is not LABEL=FILE")
        counts, worst = {}, {}
        for slack, end, start in read_list(path):
            if slack >= args.limit:
                continue
            name = classify(end, start)
            if name is None:
                print(f"FAIL  {label}: no class takes {end} from {start}")
                unknown += 1
                continue
            counts[name] = counts.get(name, 0) + 1
            worst[name] = min(worst.get(name, slack), slack)
        print(f"{label}: {sum(counts.values())} endpoints under {args.limit:+.1f} ps")
        for name, _ in CLASSES:
            if name in counts:
                print(f"    {name:<32} {counts[name]:>6} {worst[name]:>+8.1f} ps")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
