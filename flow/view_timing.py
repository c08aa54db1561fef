#!/usr/bin/env python3
# =============================================================================
# view_timing.py
# Flat against model port slacks by group, with verdict
# =============================================================================
"""usage: view_timing.py --margin PS [--exempt PORT:CHECK]... --out SUMMARY RUN...

RUN is the output prefix of one session of flow/view_timing.tcl, named
REVISION_CORNER. A difference is the model's slack less the flat
instance's, so a positive one is optimism that the top must keep as margin.
An exempt port and check (setup or hold) is still timed and listed, but is
left out of its group's differences and verdict."""

import argparse
import math
import os
import re
import sys

CHECKS = {"max": "setup", "min": "hold"}

# scan_en is held low by case analysis and has no timed path.
HELD = {"scan_en"}
GROUP_ORDER = ["front end", "DRAM links", "core", "APB", "pclk others"]


# Port groups of the func constraints
def group_of(port):
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", port)
    if not match:
        return None
    base, bit = match.group(1), match.group(2)
    if base.startswith(("req_", "rsp_")):
        return "front end"
    if base.startswith(("fetch_", "fill_", "drain_", "dram_")):
        return "DRAM links"
    if base in ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"):
        return "APB"
    if base in ("scan_in", "scan_out") and bit is not None:
        return "pclk others" if int(bit) == 15 else "core"
    if base == "rst_n":
        return "core"
    if base == "presetn":
        return "pclk others"
    return None


class Run:
    def __init__(self, prefix):
        self.prefix = prefix
        self.name = os.path.basename(prefix)
        self.revision, _, self.corner = self.name.rpartition("_")
        self.faults = []
        self.notes = []
        self.check = None
        self.period = None
        self.ports = []
        self.read_ports()
        self.read_annotation()

    def fault(self, message):
        self.faults.append(f"{self.name}: {message}")

    def read_ports(self):
        path = self.prefix + ".tsv"
        if not os.path.isfile(path):
            self.fault(f"missing {path}")
            return
        with open(path) as handle:
            lines = handle.read().splitlines()
        if len(lines) < 2:
            self.fault(f"{path} holds no ports")
            return
        match = re.match(r"^# corner (\S+) check (max|min) period ([0-9.]+)$", lines[0])
        if not match or lines[1] != "port\tdirection\tflat\tview":
            self.fault(f"unparsed head of {path}: {lines[0]!r}")
            return
        if match.group(1) != self.corner:
            self.fault(f"{path} is of corner {match.group(1)}, not {self.corner}")
        self.check = match.group(2)
        self.period = float(match.group(3))
        for line in lines[2:]:
            fields = line.split("\t")
            try:
                port, direction, flat, view = fields
                if direction not in ("input", "output"):
                    raise ValueError
                self.ports.append((port, direction, slack(flat), slack(view)))
            except ValueError:
                self.fault(f"unparsed line of {path}: {line!r}")
        if not self.ports:
            self.fault(f"{path} holds no ports")

    def read_annotation(self):
        path = self.prefix + ".annotation"
        if not os.path.isfile(path):
            self.fault(f"missing {path}")
            return
        counts = {}
        listed = {"unannotated": 0, "partial": 0}
        loaded = {"unannotated": [], "partial": []}
        view_side = 0
        dangling = 0
        with open(path) as handle:
            for line in handle.read().splitlines():
                fields = line.split("\t")
                if fields[0] == "count" and len(fields) == 3 and fields[1] in listed and fields[2].isdigit():
                    counts[fields[1]] = int(fields[2])
                elif fields[0] in listed and len(fields) == 4 and fields[1] in ("flat", "view"):
                    kind, side, pin, loads = fields
                    listed[kind] += 1
                    if side == "view":
                        view_side += 1
                    elif kind == "unannotated" and loads == "0":
                        dangling += 1
                    else:
                        loaded[kind].append(f"{pin} ({loads} loads)")
                else:
                    self.fault(f"unparsed line of {path}: {line!r}")
        if counts.keys() != listed.keys():
            self.fault(f"{path} lacks a driver count")
        elif counts != listed:
            self.fault(f"{path} lists {listed} drivers against the counts {counts}")
        wording = {"unannotated": "without parasitics", "partial": "with parasitics in part"}
        for kind, pins in loaded.items():
            if pins:
                self.fault(f"{len(pins)} flat instance drivers {wording[kind]}, as " + ", ".join(pins[:3]))
        self.notes.append(f"annotation: {dangling} flat drivers without loads and {view_side} model-side "
                          f"drivers without wires, no other driver short of parasitics")


# The timer gives INF where no path passes.
def slack(text):
    if text == "INF":
        return math.inf
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def signed(value):
    return f"{value:+.2f}"


# =============================================================================
# Groups
# =============================================================================

def judge(run, margin, exempt):
    rows = []
    members = {}
    check = CHECKS.get(run.check, "?")
    for port, direction, flat, view in run.ports:
        if port in HELD:
            continue
        if (port, check) in exempt:
            run.notes.append(f"{check} {port}: exempt, flat {signed(flat)} ps, model {signed(view)} ps, "
                             f"difference {signed(view - flat)} ps")
            continue
        group = group_of(port)
        if group is None:
            run.fault(f"port {port} is in no group")
            continue
        members.setdefault((group, direction), []).append((port, flat, view))

    for group in GROUP_ORDER:
        for direction in ("input", "output"):
            entries = members.get((group, direction))
            label = f"{group} {direction}s"
            if not entries:
                continue
            timed = [(port, flat, view) for port, flat, view in entries
                     if math.isfinite(flat) and math.isfinite(view)]
            untimed = [port for port, flat, view in entries if math.isinf(flat) and math.isinf(view)]
            one_sided = [(port, flat, view) for port, flat, view in entries
                         if math.isfinite(flat) != math.isfinite(view)]
            for port, flat, view in one_sided:
                side = "flat instance" if math.isfinite(flat) else "model"
                run.fault(f"{check} {label}: {port} is timed through the {side} only")
            if untimed:
                run.notes.append(f"{check} {label}: {len(untimed)} ports untimed on both sides: "
                                 + " ".join(untimed))
            if not timed:
                run.fault(f"{check} {label}: no timed path on either side")
                continue

            # Worst slacks and differences
            worst_flat = min(timed, key=lambda entry: entry[1])
            worst_view = min(timed, key=lambda entry: entry[2])
            largest = max(timed, key=lambda entry: entry[2] - entry[1])
            smallest = min(timed, key=lambda entry: entry[2] - entry[1])
            rows.append((label, len(entries), len(timed), worst_flat, worst_view, largest, smallest))
            difference = largest[2] - largest[1]
            if difference > margin:
                run.fault(f"{check} {label}: model optimistic by {signed(difference)} ps at {largest[0]}, "
                          f"over the margin of {margin:g} ps")
    return rows


def table(run, rows):
    check = CHECKS.get(run.check, "?")
    lines = [f"{run.revision}, {check} at {run.corner}, clk period {run.period:g} ps", ""]
    head = (f"{'Ports':<20} {'Timed':>9}  {'Worst flat':<26} {'Worst model':<26} "
            f"{'Largest difference':<26} {'Smallest difference':<26}")
    lines += [head, "-" * len(head)]
    for label, count, timed, worst_flat, worst_view, largest, smallest in rows:
        def cell(value, port):
            return f"{signed(value):>9} {port:<16}"
        lines.append(f"{label:<20} {timed:>4}/{count:<4}  {cell(worst_flat[1], worst_flat[0])} "
                     f"{cell(worst_view[2], worst_view[0])} "
                     f"{cell(largest[2] - largest[1], largest[0])} "
                     f"{cell(smallest[2] - smallest[1], smallest[0])}")
    return lines


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--exempt", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    exempt = set()
    for entry in arguments.exempt:
        port, _, check = entry.partition(":")
        if not port or check not in CHECKS.values():
            parser.error(f"--exempt takes PORT:setup or PORT:hold, not {entry!r}")
        exempt.add((port, check))

    lines = ["Slacks in ps. A difference is the model's slack less the flat instance's.", ""]
    faults = []
    for prefix in arguments.runs:
        run = Run(prefix)
        rows = judge(run, arguments.margin, exempt) if run.ports else []
        if rows:
            lines += table(run, rows)
        else:
            lines.append(f"{run.name}: no table")
        lines += [""] + [f"  {note}" for note in run.notes] + [""]
        faults += run.faults

    for fault in faults:
        lines.append(f"view_timing: FAIL {fault}")
    if faults:
        lines.append(f"view_timing: FAIL, {len(faults)} faults in {len(arguments.runs)} sessions")
    else:
        exempted = "".join(f", {port} {check} exempt" for port, check in sorted(exempt))
        lines.append(f"view_timing: PASS, {len(arguments.runs)} sessions, every group within "
                     f"{arguments.margin:g} ps{exempted}")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
