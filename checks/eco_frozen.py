#!/usr/bin/env python3
# =============================================================================
# eco_frozen.py
# ECO round against the frozen layout: cells, macros, supplies
# =============================================================================
"""Compare the DEF of an ECO round with the frozen DEF. The round fails when
more than the allowed share of the frozen instances is added, removed,
resized or moved, when a macro is moved, turned or swapped, or when the
special wiring of the supply nets differs.

usage: eco_frozen.py FROZEN.def ECO.def [--limit PERCENT]
"""

import argparse
import re
import sys

LIMIT_PCT = 3.0

# Fillers, decaps and taps carry no logic, and the round places the fill
# again, so they are neither counted nor compared.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def statements(lines):
    """Statements of a DEF section, each joined up to its semicolon."""
    parts = []
    for line in lines:
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path):
    """Components by name, and the text of the SPECIALNETS section."""
    components = {}
    special = []
    section = None
    body = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    for statement in statements(body):
                        fields = statement.split()
                        if len(fields) < 3 or fields[0] != "-":
                            continue
                        match = PLACEMENT.search(statement)
                        place = match.groups() if match else ("UNPLACED", None, None, None)
                        components[fields[1]] = (fields[2], *place)
                else:
                    special = [line.strip() for line in body]
                section = None
                continue
            if section:
                body.append(line)
    if not components:
        raise SystemExit(f"eco_frozen: FAIL, no components in {path}")
    if not special:
        raise SystemExit(f"eco_frozen: FAIL, no special nets in {path}")
    return components, special


def compare(frozen, final):
    """Names of logic instances added, removed, resized and moved."""
    logic = {name for name, cell in frozen.items() if not PHYSICAL.match(cell[0])}
    final_logic = {name for name, cell in final.items() if not PHYSICAL.match(cell[0])}
    changes = {
        "added": sorted(final_logic - logic),
        "removed": sorted(logic - final_logic),
        "resized": [],
        "moved": [],
    }
    for name in sorted(logic & final_logic):
        before, after = frozen[name], final[name]
        if before[0] != after[0]:
            changes["resized"].append(name)
        elif before[2:] != after[2:]:
            changes["moved"].append(name)
    return logic, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("final")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    frozen, frozen_special = read_def(args.frozen)
    final, final_special = read_def(args.final)
    logic, changes = compare(frozen, final)

    failures = []

    # Macros
    macros = sorted(name for name, cell in frozen.items() if not STANDARD.search(cell[0]))
    for name in macros:
        if final.get(name) != frozen[name]:
            failures.append(f"macro {name} was {frozen[name]}, is {final.get(name)}")
    print(f"eco_frozen macros {len(macros)} compared")

    # Supply wiring
    if final_special != frozen_special:
        differing = sum(1 for a, b in zip(frozen_special, final_special) if a != b)
        differing += abs(len(frozen_special) - len(final_special))
        failures.append(f"special nets differ on {differing} of {len(frozen_special)} lines")
    print(f"eco_frozen special_net_lines {len(frozen_special)} compared")

    # Changed instances
    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / len(logic)
    for kind, names in changes.items():
        print(f"eco_frozen {kind:8s} {len(names):6d}  {' '.join(names[:5])}")
    print(f"eco_frozen changed {changed} of {len(logic)} logic instances, {share:.2f}% (limit {args.limit:.1f}%)")
    if share > args.limit:
        failures.append(f"{changed} changed instances, {share:.2f}% over {args.limit:.1f}%")

    for failure in failures:
        print(f"eco_frozen: FAIL, {failure}")
    if failures:
        return 1
    print("eco_frozen: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
