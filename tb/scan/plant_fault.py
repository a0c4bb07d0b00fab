#!/usr/bin/env python3
# =============================================================================
# plant_fault.py
# Stitched netlist copy with one scan fault
# =============================================================================
"""Copy a stitched netlist with one fault on the middle flop of a chain: its
scan input cut (cut), or its shift enable tied low (enable). The shift
simulation must fail on that chain alone."""

import argparse
import re
import sys

import chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True, help="a chain of the level's own flops")
    parser.add_argument("--fault", choices=["cut", "enable"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    module = chains.read_module(arguments.netlist, arguments.top)
    chain = chains.Tracer(module).trace(arguments.chain)
    if chain.lanes or not chain.members:
        sys.exit(f"chain {arguments.chain} holds no flops of {arguments.top} itself")
    victim = chain.members[len(chain.members) // 2]

    with open(arguments.netlist) as handle:
        text = handle.read()

    # The instance statement runs from its name to the next semicolon
    found = list(re.finditer(re.escape(victim) + r"\s+\(", text))
    if len(found) != 1:
        sys.exit(f"{victim} is found {len(found)} times in {arguments.netlist}")
    start = found[0].start()
    end = text.index(";", start)
    statement = text[start:end]

    pin, replacement = ("SI", ".SI()") if arguments.fault == "cut" else ("SE", ".SE(1'b0)")
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", replacement, statement)
    if count != 1:
        sys.exit(f"{victim} has {count} {pin} connections")

    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"chain {arguments.chain}: {pin} of flop {chain.members.index(victim) + 1} of {chain.flops} "
          f"({victim}) is {'cut' if arguments.fault == 'cut' else 'tied low'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
