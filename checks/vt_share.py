#!/usr/bin/env python3
# =============================================================================
# vt_share.py
# SLVT share of the standard cells in a netlist
# =============================================================================
"""Count the standard cells of a netlist by threshold flavor and fail when
SLVT cells exceed the share that the specification allows.

usage: vt_share.py NETLIST.v [--limit PERCENT]
"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0

# Fillers, decaps and taps carry no logic and are not counted.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(path):
    flavors = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                flavors[FLAVORS[match.group(2)]] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    flavors = count(args.netlist)
    total = sum(flavors.values())
    if total == 0:
        print(f"vt_share: FAIL, no standard cells found in {args.netlist}")
        return 1

    print(f"{'flavor':8s} {'cells':>8s} {'share':>8s}")
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"{flavor:8s} {flavors[flavor]:8d} {100.0 * flavors[flavor] / total:7.1f}%")
    print(f"{'total':8s} {total:8d}")

    share = 100.0 * flavors["SLVT"] / total
    if share > args.limit:
        print(f"vt_share: FAIL, SLVT share {share:.1f}% over {args.limit:.1f}%")
        return 1
    print(f"vt_share: PASS, SLVT share {share:.1f}% within {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
