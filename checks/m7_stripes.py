#!/usr/bin/env python3
# =============================================================================
# m7_stripes.py
# Routed wires kept out of the reserved M7 stripes
# =============================================================================
"""Read a routed DEF and fail when a wire or via of a signal net lies on M7
inside one of the M7 routing blockages that keep a third of the layer for the
top's mesh links.

usage: m7_stripes.py ROUTED.def
"""

import re
import sys

BLOCKAGE = re.compile(r"-\s+LAYER\s+M7\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# Vias whose top or bottom is M7.
M7_VIA = re.compile(r"^(VIA67|VIA78|M6_M7|M7_M8)", re.IGNORECASE)


def read_sections(path):
    """Blockage rectangles on M7 and the route statements of regular nets."""
    stripes = []
    routes = []
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "BLOCKAGES":
                section = "blockages"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("BLOCKAGES", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "blockages":
                    match = BLOCKAGE.search(text)
                    if match:
                        x0, y0, x1, y1 = map(int, match.groups())
                        stripes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                else:
                    routes.append(text)
    return stripes, routes


def pieces(route):
    """(layer, points, via) for each ROUTED or NEW piece of a net."""
    for part in re.split(r"\+\s+ROUTED|\bNEW\b", route)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = [0, 0]
        for x, y in POINT.findall(part):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(tuple(last))
        tail = part[part.rfind(")") + 1:].split() if ")" in part else []
        via = tail[0] if tail and not tail[0].startswith(("+", ";")) else None
        yield layer, points, via


def inside(stripes, x, y):
    return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in stripes)


def crosses(stripes, a, b):
    """A straight M7 piece from a to b that enters a stripe."""
    for x0, y0, x1, y1 in stripes:
        if max(a[0], b[0]) > x0 and min(a[0], b[0]) < x1 and max(a[1], b[1]) > y0 and min(a[1], b[1]) < y1:
            return True
    return False


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    stripes, routes = read_sections(sys.argv[1])
    if not stripes:
        print("m7_stripes: FAIL, the DEF has no M7 blockages")
        return 1

    faults = []
    m7_pieces = 0
    for route in routes:
        net = route.split()[1] if len(route.split()) > 1 else "?"
        for layer, points, via in pieces(route):
            if layer == "M7":
                m7_pieces += 1
                if len(points) == 1 and inside(stripes, *points[0]):
                    faults.append(f"{net}: M7 shape at {points[0]}")
                for a, b in zip(points, points[1:]):
                    if crosses(stripes, a, b):
                        faults.append(f"{net}: M7 wire {a} to {b}")
            if via and M7_VIA.match(via) and points and inside(stripes, *points[-1]):
                faults.append(f"{net}: via {via} at {points[-1]}")

    print(f"m7_stripes: {len(stripes)} stripes, {len(routes)} nets, {m7_pieces} M7 pieces")
    for fault in faults[:20]:
        print(f"m7_stripes: {fault}")
    if faults:
        print(f"m7_stripes: FAIL, {len(faults)} wires or vias in the reserved stripes")
        return 1
    if m7_pieces == 0:
        print("m7_stripes: FAIL, no M7 wire found, so the DEF is not routed")
        return 1
    print("m7_stripes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
