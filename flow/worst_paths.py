#!/usr/bin/env python3
# =============================================================================
# worst_paths.py
# RST tables of the worst setup and hold endpoints
# =============================================================================
"""usage: worst_paths.py ROWS.tsv ... [--finish FINAL_WNS.rpt]

Each ROWS.tsv holds the endpoints of one mode, corner and check, as written
by flow/worst_paths.tcl. The finishing stage's report, where given, is set
beside the worst slack found here."""

import csv
import re
import sys

NUMBERS = ("period", "slack", "crpr", "margin", "first", "arrival", "cell_delay", "wire_delay")


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in NUMBERS:
            row[key] = float(row[key])
        row["cells"] = int(row["cells"])
        for key in ("launch", "capture"):
            row[key] = float(row[key]) if row[key] else None
    return rows


def short(name):
    """Drops the register kind that synthesis appends to a name."""
    return re.sub(r"\$_\w+?_(?=/|$)", "", name)


def describe(row):
    """Wire share, skew and the term that limits the endpoint."""
    register_start = row["launch"] is not None and row["start_cell"] != "port"
    origin = row["launch"] if register_start else row["first"]
    delay = row["arrival"] - origin
    wire = row["wire_delay"] / delay if delay > 0 else 0.0
    skew = None
    if register_start and row["capture"] is not None:
        skew = row["capture"] - row["launch"]
    launch_arc = row["first"] - row["launch"] if register_start else 0.0
    end_pin = row["end"].rsplit("/", 1)[-1]

    if row["role"] not in ("setup", "hold"):
        limit = f"{row['role']} check"
    elif row["check"] == "max":
        if row["start_cell"] == "port":
            limit = "input port budget"
        elif row["end_cell"] == "port":
            limit = "output port budget"
        elif row["capture"] is None:
            limit = "crossing bound of one core period"
        elif row["start_cell"].startswith("fakeram"):
            limit = f"SRAM read, {launch_arc:.0f} ps clock to output"
        elif row["end_cell"].startswith("fakeram"):
            limit = f"SRAM input, {row['margin']:.0f} ps setup"
        elif wire >= 0.3:
            limit = f"wire, {100 * wire:.0f}% of the path"
        else:
            limit = f"logic depth, {row['cell_delay']:.0f} ps of gates"
    else:
        if row["start_cell"] == "port":
            limit = "input port held from the mean clock arrival"
        elif row["cells"] == 0 and end_pin == "SI":
            limit = f"scan hop without a gate, {launch_arc:.0f} ps clock to output"
        elif skew is not None and skew > delay / 2:
            limit = f"clock skew against {delay:.0f} ps of path"
        else:
            limit = f"short path, {delay:.0f} ps"
    return wire, skew, limit


def table(heads, rows):
    widths = [max(len(head), *(len(row[k]) for row in rows)) for k, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def finish_slack(path):
    """Worst setup and hold slack of the finishing stage's report."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"worst slack (max|min) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def port_table(rows):
    """One row for each port group and direction."""
    first = rows[0]
    kind = "setup" if first["check"] == "max" else "hold"
    print(f"The worst {kind} path from the inputs and to the outputs of each port group, "
          f"{first['mode']} at {first['corner']} (clk period {first['period']:.1f} ps), "
          "is given in the following table.")
    print()
    cells = []
    for row in rows:
        group, direction = row["group"].split()
        _, _, limit = describe(row)
        cells.append((group, direction, f"{row['slack']:+.1f}", short(row["start"]), short(row["end"]), limit))
    print(table(("Ports", "Direction", "Slack (ps)", "Start point", "End point", "Limited by"), cells))
    print()


def main(argv):
    finish = None
    if "--finish" in argv:
        index = argv.index("--finish")
        finish = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 2:
        sys.exit(__doc__)

    heads = ("#", "Slack (ps)", "Start point", "End point", "Depth", "Wire", "Skew (ps)", "Limited by")
    worst = {}
    for path in argv[1:]:
        rows = read_rows(path)
        if not rows:
            sys.exit(f"worst_paths: no endpoints in {path}")
        first = rows[0]
        if first.get("group"):
            port_table(rows)
            continue
        kind = "setup" if first["check"] == "max" else "hold"
        print(f"The {len(rows)} worst {kind} endpoints of {first['mode']} at {first['corner']} "
              f"(clk period {first['period']:.1f} ps) are given in the following table.")
        print()
        cells = []
        for number, row in enumerate(rows, 1):
            wire, skew, limit = describe(row)
            cells.append((str(number), f"{row['slack']:+.1f}", short(row["start"]), short(row["end"]),
                          str(row["cells"]), f"{100 * wire:.0f}%", "" if skew is None else f"{skew:+.1f}", limit))
        print(table(heads, cells))
        print()
        place = f"{first['mode']} {first['corner']}"
        if kind not in worst or first["slack"] < worst[kind][0]:
            worst[kind] = (first["slack"], place)

    print("Depth counts the cells between the launching and the capturing register. Wire is the share of")
    print("the net delays in the data path, and skew is the capture clock latency minus the launch latency.")
    if finish:
        reported = finish_slack(finish)
        print()
        print("The worst slack of these sessions is set against the finishing stage's report in the")
        print("following table.")
        print()
        rows = []
        for kind, key in (("setup", "max"), ("hold", "min")):
            if kind in worst:
                slack, place = worst[kind]
                theirs = f"{reported[key]:+.1f}" if key in reported else "not reported"
                rows.append((kind.capitalize(), f"{slack:+.1f} ({place})", theirs))
        print(table(("Check", "Worst here (ps)", "Finishing stage (ps)"), rows))


if __name__ == "__main__":
    main(sys.argv)
