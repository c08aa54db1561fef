#!/usr/bin/env python3
# Deliberate test bug: damages the DEF of an ECO round so that the frozen
# layout check must fail on it. Never use it on a layout meant for sign-off.
# =============================================================================
# eco_damage.py
# Moved macro or too many changed cells in an ECO DEF
# =============================================================================
"""usage: eco_damage.py macro|flavors ROUND.def

macro    moves the first SRAM one micron to the right
flavors  swaps the flavor of every 20th cell, 5% of the cells
"""

import re
import sys

MACRO = re.compile(r"^(\s*-\s+\S+\s+fakeram\S*\s+\+\s+\w+\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
CELL = re.compile(r"^(\s*-\s+\S+\s+(?!FILLER|DECAP|TAPCELL)\S+)_ASAP7_75t_(R|L|SL)(\s.*)$")
SWAP = {"R": "L", "L": "R", "SL": "L"}


def main(argv):
    if len(argv) != 3 or argv[1] not in ("macro", "flavors"):
        sys.exit(__doc__)
    kind, path = argv[1], argv[2]
    with open(path) as design:
        lines = design.readlines()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:50])).group(1))

    damaged = 0
    cells = 0
    for index, line in enumerate(lines):
        if kind == "macro" and not damaged:
            match = MACRO.match(line)
            if match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + units}{match.group(3)}\n"
                damaged = 1
        elif kind == "flavors":
            match = CELL.match(line)
            if match:
                cells += 1
                if cells % 20 == 0:
                    flavor = SWAP[match.group(2)]
                    lines[index] = f"{match.group(1)}_ASAP7_75t_{flavor}{match.group(3)}\n"
                    damaged += 1
    if not damaged:
        sys.exit(f"eco_damage: nothing to damage in {path}")

    with open(path, "w") as design:
        design.writelines(lines)
    print(f"eco_damage: {kind}, {damaged} components changed in {path}")


if __name__ == "__main__":
    main(sys.argv)
