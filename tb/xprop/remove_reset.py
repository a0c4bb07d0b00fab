#!/usr/bin/env python3
# =============================================================================
# remove_reset.py
# RTL copy with the reset of one register removed
# =============================================================================
"""Copy the RTL folder and delete the line that clears one register to zero,
which must appear exactly once in the named file. The reset-state
simulation must then find that register's output unknown."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--file", required=True, help="file within the RTL folder")
    parser.add_argument("--register", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(arguments.rtl, out)

    path = out / arguments.file
    lines = path.read_text().splitlines(keepends=True)
    clear = re.compile(r"^\s*" + re.escape(arguments.register) + r"\s*<=\s*(1'b0|'0)\s*;\s*$")
    found = [number for number, line in enumerate(lines) if clear.match(line)]
    if len(found) != 1:
        sys.exit(f"{arguments.register} is cleared on {len(found)} lines of {arguments.file}, not one")

    print(f"{arguments.file}:{found[0] + 1}: removed '{lines[found[0]].strip()}'")
    del lines[found[0]]
    path.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
