#!/usr/bin/env python3
# =============================================================================
# floorplan.py
# Placed layout held to the floorplan and scan targets
# =============================================================================
"""Reads the placed DEF, the SRAM LEFs, the floorplan stage's figures and the
flow's routing layer setting, and prints one line for each target. Exits 1 if
any target is missed or a figure can't be read.

usage: floorplan.py --def PLACED.def --platform ASAP7_DIR --floorplan TCL --reports DIR
"""

import argparse
import math
import re
import sys

# =============================================================================
# Targets
# =============================================================================

ASPECT           = 2.2      # die width over height
ASPECT_TOLERANCE = 0.005
UTILIZATION      = 0.52     # synthesized cells at scan size and SRAMs over the core
UTIL_TOLERANCE   = 0.005
UTIL_PLACED_MAX  = 0.70     # after scan, repair and taps
CHANNEL_UM       = 12.0
CHANNEL_TOLERANCE = 0.5
TAP_ROW_MIN_UM   = 14.0     # narrower rows beside a macro get no taps
M7_SHARE         = 1.0 / 3
M7_TOLERANCE     = 0.01
TOP_SIGNAL_LAYER = "M7"
CORE_CHAINS      = 15
ALL_CHAINS       = 16
CHAIN_SPREAD     = 1.02     # longest over shortest clk chain

NORTH = ("req_", "rsp_", "clk", "rst_n")
SOUTH = ("fetch_", "fill_", "drain_", "dram_")
WEST  = ("pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata",
         "prdata", "pready", "pslverr", "scan_")

DATA_ORIENT = {0: "FN", 1: "N", 2: "FN", 3: "N"}    # MY, R0, MY, R0
BTAG_ORIENT = {0: "FN", 1: "N", 2: "FN", 3: "N"}

DATA_NAME = re.compile(r"^u_slice_([0-3])[./]u_data_([0-3])[./]u_ram$")
BTAG_NAME = re.compile(r"^u_lookup[./]u_btag_([0-3])[./]u_ram$")
FIRST_STAGE = re.compile(r"(^|[./])first_stage([$\\\[]|$)")


# =============================================================================
# Readers
# =============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start + 1:end]


def statements(block):
    text = " ".join(line.strip() for line in block)
    return [part.strip() for part in text.split(" ;") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, sites, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((words[1], x, y, sites * step))

    for item in statements(sections(lines, "COMPONENTS")):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for item in statements(sections(lines, "PINS")):
        name = item.split()[1]
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        design["pins"][name] = {
            "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in item,
        }

    for item in statements(sections(lines, "NETS")):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item)

    if any(line.startswith("BLOCKAGES ") for line in lines):
        for item in statements(sections(lines, "BLOCKAGES")):
            kind = "placement" if item.startswith("- PLACEMENT") else \
                re.search(r"LAYER (\S+)", item).group(1)
            rect = [int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", item) for n in n]
            design["blockages"].append((kind, rect))
    return design


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    return figures


# =============================================================================
# Checks
# =============================================================================

class Result:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def check_outline(design, figures, sizes, result):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    result.report("aspect_ratio", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"die {width:.2f} x {height:.2f} um, {aspect:.3f} (target {ASPECT})")

    core = figures["core_width_um"] * figures["core_height_um"]
    # Flops count at their scan size, as the outline is sized before the swap.
    start = (figures["cell_area_um2"] + figures["scan_area_um2"] + figures["macro_area_um2"]) / core
    # The SRAM row sets a least width; the core may then come out emptier.
    row_bound = figures["core_width_um"] <= 4 * (4 * 16.72 + 2 * CHANNEL_UM) + 5 * 3.0 + 0.6
    passed = abs(start - UTILIZATION) <= UTIL_TOLERANCE or (row_bound and start < UTILIZATION)
    result.report("utilization_start", passed,
                  f"{100 * start:.1f}% of {core:.0f} um2 (target {100 * UTILIZATION:.0f}%)")

    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            result.report("utilization_placed", False, f"no LEF size for {master}")
            return
        w, h = sizes[master]
        area += w * h
    placed = area / core
    result.report("utilization_placed", placed <= UTIL_PLACED_MAX,
                  f"{100 * placed:.1f}% with scan, repair and taps (at most {100 * UTIL_PLACED_MAX:.0f}%)")


def check_macros(design, sizes, result):
    dbu = design["dbu"]
    data, btag = {}, {}
    for name, component in design["components"].items():
        clean = name.replace("\\", "")
        if DATA_NAME.match(clean):
            slice_, bank = map(int, DATA_NAME.match(clean).groups())
            data[(slice_, bank)] = component
        elif BTAG_NAME.match(clean):
            btag[int(BTAG_NAME.match(clean).group(1))] = component

    result.report("macro_count", len(data) == 16 and len(btag) == 4,
                  f"{len(data)} data SRAMs, {len(btag)} block-tag SRAMs")
    if len(data) != 16 or len(btag) != 4:
        return None

    wrong = [f"u_slice_{s}/u_data_{b} {c['orient']}" for (s, b), c in sorted(data.items())
             if c["orient"] != DATA_ORIENT[b]]
    wrong += [f"u_btag_{b} {c['orient']}" for b, c in sorted(btag.items())
              if c["orient"] != BTAG_ORIENT[b]]
    result.report("macro_orientation", not wrong, ", ".join(wrong) or "pairs [MY][channel][R0]")

    width, height = sizes["fakeram_256x128"]
    rows = {c["place"][1] for c in data.values()}
    problems = []
    if len(rows) != 1:
        problems.append("data SRAMs are not in one row")
    for slice_ in range(4):
        x = [data[(slice_, bank)]["place"][0] / dbu for bank in range(4)]
        channels = (x[1] - x[0] - width, x[3] - x[2] - width)
        backs = x[2] - x[1] - width
        if any(abs(channel - CHANNEL_UM) > CHANNEL_TOLERANCE for channel in channels):
            problems.append(f"slice {slice_} channels {channels[0]:.2f} and {channels[1]:.2f} um")
        if abs(backs) > 0.01:
            problems.append(f"slice {slice_} backs {backs:.2f} um apart")
        if slice_ and x[0] <= data[(slice_ - 1, 3)]["place"][0] / dbu:
            problems.append(f"slice {slice_} out of order")
    result.report("macro_row", not problems, "; ".join(problems) or
                  f"16 SRAMs in one row, channels {CHANNEL_UM:.0f} um, backs abutted")

    y0 = min(rows) / dbu
    return y0, y0 + height, btag


def check_btag_pairs(design, sizes, found, result):
    if found is None:
        result.report("btag_pairs", False, "no SRAMs to check")
        return
    dbu = design["dbu"]
    row_top, btag = found[1], found[2]
    width, height = sizes["fakeram7_128x64"]
    middle = (design["die"][0] + design["die"][2]) / 2 / dbu
    problems, channels = [], []
    for west, east in ((0, 1), (2, 3)):
        (x0, y0), (x1, y1) = [(v / dbu for v in btag[bank]["place"]) for bank in (west, east)]
        channel = x1 - x0 - width
        if y0 != y1:
            problems.append(f"u_btag_{west} and u_btag_{east} at different heights")
        if abs(channel - CHANNEL_UM) > CHANNEL_TOLERANCE or channel >= TAP_ROW_MIN_UM:
            problems.append(f"u_btag_{west} to u_btag_{east} channel {channel:.2f} um")
        if (west == 0) != (x1 + width <= middle):
            problems.append(f"u_btag_{west} and u_btag_{east} on the wrong side of the middle")
        if y0 < row_top:
            problems.append(f"u_btag_{west} overlaps the data SRAM row")
        channels.append((x0 + width, y0, x1, y0 + height))
    result.report("btag_pairs", not problems, "; ".join(problems) or
                  f"two pairs [MY][channel][R0], channels {CHANNEL_UM:.0f} um")

    # A channel counts as kept out only if one placement blockage spans it
    # and no cell overlaps it.
    missing, inside = [], []
    for x0, y0, x1, y1 in channels:
        covered = any(kind == "placement" and rect[0] / dbu <= x0 + 0.01 and rect[2] / dbu >= x1 - 0.01
                      and rect[1] / dbu <= y0 + 0.01 and rect[3] / dbu >= y1 - 0.01
                      for kind, rect in design["blockages"])
        if not covered:
            missing.append(f"{x0:.2f} to {x1:.2f} um")
        for name, component in design["components"].items():
            if component["place"] is None or component["master"] not in sizes \
                    or component["master"].startswith("fakeram"):
                continue
            cell_x, cell_y = (v / dbu for v in component["place"])
            cell_w, cell_h = sizes[component["master"]]
            if cell_x < x1 and cell_x + cell_w > x0 and cell_y < y1 and cell_y + cell_h > y0:
                inside.append(name)
    detail = []
    if missing:
        detail.append("no placement blockage over the channel at " + ", ".join(missing))
    if inside:
        detail.append(f"{len(inside)} cells in the channels, such as {inside[0]}")
    result.report("btag_channels", not detail, "; ".join(detail) or
                  "both channels blocked for placement and empty")


def check_rows(design, result):
    dbu = design["dbu"]
    short = [(name, width / dbu) for name, x, y, width in design["rows"]
             if width / dbu < TAP_ROW_MIN_UM]
    result.report("row_width", bool(design["rows"]) and not short,
                  f"{len(short)} of {len(design['rows'])} rows under {TAP_ROW_MIN_UM:.0f} um"
                  + (f", such as {short[0][0]} ({short[0][1]:.2f} um)" if short else ""))


def check_keepouts(design, band, result):
    dbu = design["dbu"]
    if band is None:
        result.report("keepout_row", False, "no SRAM row to check")
        return
    y0, y1 = band
    core_left = min(c["place"][0] for c in design["components"].values() if c["place"]) / dbu
    core_right = max(c["place"][0] for c in design["components"].values() if c["place"]) / dbu
    covered = [rect for kind, rect in design["blockages"] if kind == "placement"
               and rect[1] / dbu <= y0 + 0.01 and rect[3] / dbu >= y1 - 0.01
               and rect[0] / dbu <= core_left + 0.01 and rect[2] / dbu >= core_right - 0.01]
    result.report("keepout_blockage", bool(covered),
                  f"placement blockage over the row {y0:.2f} to {y1:.2f} um" if covered
                  else "no placement blockage covers the whole SRAM row")

    inside = [name for name, c in design["components"].items()
              if c["place"] and not c["master"].startswith("fakeram")
              and y0 - 0.01 < c["place"][1] / dbu < y1 - 0.01]
    result.report("keepout_row", not inside,
                  f"{len(inside)} cells in the SRAM row" + (f", such as {inside[0]}" if inside else ""))


def check_pins(design, result):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        layers.add(pin["layer"])
        side = "north" if y >= y1 - 100 else "south" if y <= y0 + 100 else \
               "west" if x <= x0 + 100 else "east"
        base = name.split("[")[0]
        want = "north" if base.startswith(NORTH) else "south" if base.startswith(SOUTH) else \
               "west" if base.startswith(WEST) else "?"
        if side != want:
            wrong.append(f"{name} {side}")
    result.report("pin_sides", not wrong, ", ".join(wrong[:8]) or
                  f"{len(design['pins'])} pins on their edges, layers {' '.join(sorted(layers))}")

    middle = (x0 + x1) / 2
    off = [name for name in ("clk", "rst_n")
           if abs(design["pins"][name]["place"][0] - middle) / dbu > 5.0]
    result.report("pin_clock_middle", not off, ", ".join(off) or "clk and rst_n within 5 um of the middle")


def check_quarters(design, result):
    dbu = design["dbu"]
    spans = {}
    for name, component in design["components"].items():
        match = DATA_NAME.match(name.replace("\\", ""))
        if match:
            slice_ = int(match.group(1))
            left, right = spans.get(slice_, (math.inf, -math.inf))
            spans[slice_] = (min(left, component["place"][0]),
                             max(right, component["place"][0] + 16.72 * dbu))
    wrong = []
    for name, pin in design["pins"].items():
        match = re.match(r"(fill|drain)_data\[(\d+)\]", name)
        if match and len(spans) == 4:
            left, right = spans[int(match.group(2)) // 128]
            if not left - dbu <= pin["place"][0] <= right + dbu:
                wrong.append(name)
    result.report("pin_quarters", len(spans) == 4 and not wrong,
                  ", ".join(wrong[:8]) or "each 128-bit quarter over its slice")


def check_layers(floorplan_tcl, design, result):
    with open(floorplan_tcl) as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text)
    passed = bool(match) and match.group(2) == TOP_SIGNAL_LAYER
    result.report("routing_layers", passed,
                  f"signals {match.group(1)} to {match.group(2)}" if match else "no set_routing_layers -signal")

    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    stripes = sorted((rect[0], rect[2]) for kind, rect in design["blockages"]
                     if kind == TOP_SIGNAL_LAYER and rect[1] <= y0 and rect[3] >= y1)
    share = sum(right - left for left, right in stripes) / (x1 - x0)
    # Stripes sit on whole M7 tracks, so their pitch may vary by one track.
    pitches = [stripes[i + 1][0] - stripes[i][0] for i in range(len(stripes) - 1)]
    even = bool(pitches) and max(pitches) - min(pitches) <= 0.064 * dbu + 1 \
        and len({right - left for left, right in stripes}) == 1
    result.report("m7_reservation", abs(share - M7_SHARE) <= M7_TOLERANCE and even,
                  f"{len(stripes)} full-height stripes, {100 * share:.1f}% of the width"
                  + ("" if even else ", uneven"))


def check_chains(design, result):
    port_net, si_readers, qn_net = {}, {}, {}
    repeater_inputs, output_net = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            master = design["components"].get(inst, {}).get("master", "")
            if inst == "PIN":
                port_net[pin] = net
            elif pin == "SI":
                si_readers.setdefault(net, []).append(inst)
            elif pin == "QN":
                qn_net[inst] = net
            elif pin == "A" and master.startswith(("BUF", "INV")):
                repeater_inputs.setdefault(net, []).append(inst)
            elif pin == "Y":
                output_net[inst] = net

    # Repair may put buffers and inverters between two links of a chain, so
    # the next link is searched through them.
    def next_links(net, out):
        found, reached, frontier, seen_nets = [], False, [net], {net}
        for _ in range(32):
            following = []
            for current in frontier:
                found += si_readers.get(current, [])
                reached = reached or current == out
                for repeater in repeater_inputs.get(current, []):
                    after = output_net.get(repeater)
                    if after and after not in seen_nets:
                        seen_nets.add(after)
                        following.append(after)
            frontier = following
        return found, reached

    lengths, problems, seen = [], [], set()
    for chain in range(ALL_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        out = port_net.get(f"scan_out[{chain}]")
        length, last = 0, None
        while net is not None:
            links, reached = next_links(net, out)
            if reached and not links:
                break
            if len(links) != 1 or links[0] in seen:
                problems.append(f"chain {chain} breaks after {last or 'its scan input'}")
                net = None
                break
            last = links[0]
            seen.add(last)
            length += 1
            net = qn_net.get(last)
        if net is None or out is None:
            if not problems or not problems[-1].startswith(f"chain {chain} "):
                problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif last and FIRST_STAGE.search(last):
            problems.append(f"chain {chain} ends on {last}")
        lengths.append(length)

    flops = [name for name, c in design["components"].items() if c["master"].startswith("SDFH")]
    loose = len(flops) - len(seen)
    core = lengths[:CORE_CHAINS]
    spread = max(core) / max(1, min(core))
    passed = not problems and loose == 0 and spread <= CHAIN_SPREAD
    result.report("scan_chains", passed, "; ".join(problems[:4]) or
                  f"{ALL_CHAINS} chains, clk {min(core)} to {max(core)} flops, pclk {lengths[-1]}, "
                  f"{loose} flops off every chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()

    result = Result()
    try:
        design = read_def(args.def_file)
        lefs = [f"{args.platform}/lef/{name}" for name in (
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_128x64.lef")]
        sizes = read_lef_sizes(lefs)
        figures = read_figures(f"{args.reports}/floorplan.rpt")
    except (OSError, StopIteration, KeyError, ValueError) as error:
        print(f"FAIL  inputs                 {error}")
        sys.exit(1)

    check_outline(design, figures, sizes, result)
    found = check_macros(design, sizes, result)
    check_btag_pairs(design, sizes, found, result)
    check_keepouts(design, found[:2] if found else None, result)
    check_rows(design, result)
    check_pins(design, result)
    check_quarters(design, result)
    check_layers(args.floorplan, design, result)
    check_chains(design, result)

    print(f"{'FAIL' if result.failed else 'PASS'}: {result.failed} targets missed")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
