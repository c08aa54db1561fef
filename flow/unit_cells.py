#!/usr/bin/env python3
# =============================================================================
# unit_cells.py
# Cell and register count of each unit against its budget
# =============================================================================
"""Reads the cell usage report of the synthesis run that keeps the units apart
and the flat netlist of the main run, and prints an RST table of cells and
registers by unit against the planned budget.

usage: unit_cells.py UNITS_CELL_USAGE.rpt UNITS_NETLIST.v FLAT_NETLIST.v
"""

import re
import sys

# Planned size at TRACKER_DEPTH 16: unit, modules, (flops, cells).
BUDGET = [
    ("tracker",              ["tc_tracker"],                (17000, 24000)),
    ("replay queue",         ["tc_replay"],                 (1800, 4000)),
    ("coalescer",            ["tc_coalescer"],              (1000, 2500)),
    ("frontend and lookup",  ["tc_frontend", "tc_lookup", "tc_init", "tagcache"], (900, 5000)),
    ("slices (4)",           ["tc_slice"],                  (3400, 12500)),
    ("CSR and crossings",    ["tc_csr"],                    (700, 3000)),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def module_usage(path):
    usage, module = {}, None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"=== (.+?) ===", line)
            if header:
                module = header.group(1)
                usage[module] = {"cells": 0, "flops": 0, "macros": 0}
                continue
            words = line.split()
            if module and len(words) == 3 and words[0].isdigit() \
                    and re.match(r"[\d.]+$", words[1]) and words[2] != "cells":
                count, cell = int(words[0]), words[2]
                if cell.startswith("fakeram"):
                    usage[module]["macros"] += count
                else:
                    usage[module]["cells"] += count
                    if cell.startswith("DFF"):
                        usage[module]["flops"] += count
    return usage


def instances(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s+(tc_\w+)\s+\S+\s*\(", line)
            if match:
                found[match.group(1)] = found.get(match.group(1), 0) + 1
    return found


def pair_buffer_flops(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s+DFF\w+\s+\\u_slice_\d\.g_buffer", line):
                count += 1
    return count


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    usage = module_usage(argv[1])
    copies = instances(argv[2])
    copies["tagcache"] = 1
    buffer_flops = pair_buffer_flops(argv[3])

    rows, total = [], [0, 0, 0, 0]
    for unit, modules, (planned_flops, planned_cells) in BUDGET:
        flops = sum(usage.get(m, {}).get("flops", 0) * copies.get(m, 0) for m in modules)
        cells = sum(usage.get(m, {}).get("cells", 0) * copies.get(m, 0) for m in modules)
        rows.append((unit, planned_flops, flops, planned_cells, cells))
        for i, value in enumerate((planned_flops, flops, planned_cells, cells)):
            total[i] += value
    rows.append(("total", *total))

    widths = (22, 13, 11, 13, 11, 8)
    line = "  ".join("=" * width for width in widths)
    heads = ("Unit", "Flops planned", "Flops found", "Cells planned", "Cells found", "Change")
    print(line)
    print("  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip())
    print(line)
    for unit, planned_flops, flops, planned_cells, cells in rows:
        change = f"{100 * (cells - planned_cells) / planned_cells:+.0f}%"
        values = (planned_flops, flops, planned_cells, cells)
        print(f"{unit:<22}  " + "  ".join(f"{value:>{width},}" for value, width in zip(values, widths[1:5]))
              + f"  {change:>8}")
    print(line)
    print()
    print(f"The slices' flops include {buffer_flops:,} of the tracker's pair buffers, "
          "which are bit-sliced into them.")


if __name__ == "__main__":
    main(sys.argv)
