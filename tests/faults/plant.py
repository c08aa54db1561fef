#!/usr/bin/env python3
# =============================================================================
# plant.py
# Deliberate faults in built layout files
# =============================================================================
"""Every fault here is a deliberate test bug, planted in a copy of the build
to see one of the project's own checks fail. Paths are relative to the
project's root, so that a copy's build folder is changed and never the real
one.

usage: plant.py FAULT
"""

import re
import sys

PLACED_DEF  = "build/flow/6_placed.def"
FLOORPLAN   = "build/flow/reports/floorplan.rpt"
ROUTED_DEF  = "build/backend/final.def"
NETLIST     = "build/backend/final.v"


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def edit_once(path, pattern, replacement, flags=re.M):
    text, count = re.subn(pattern, replacement, read(path), count=1, flags=flags)
    if count != 1:
        sys.exit(f"plant: no match for {pattern} in {path}")
    write(path, text)


# =============================================================================
# Placed DEF
# =============================================================================

def macro_turned():
    edit_once(PLACED_DEF, r"^(\s+- u_slice_0\.u_data_0\.u_ram fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN ;",
              r"\1 N ;")


def pin_wrong_side():
    edit_once(PLACED_DEF, r"^(\s+- req_valid \+ NET req_valid .*?\+ PLACED \( \d+) \d+ \) N ;",
              r"\1 42 ) S ;", re.M | re.S)


# The first buffer of the list lands in the middle of the SRAM row.
def cell_in_keepout():
    edit_once(PLACED_DEF, r"^(\s+- \S+ BUFx\S+ .*?\+ PLACED \( \d+) \d+ \)", r"\1 105840 )")


# A netlist 10% smaller in cell area, as if synthesis had lost logic, in
# the frozen outline.
def outline_underfilled():
    area = float(re.search(r"^cell_area_um2\s+(\S+)", read(FLOORPLAN), re.M).group(1))
    edit_once(FLOORPLAN, r"^cell_area_um2\s+\S+", f"cell_area_um2    {0.9 * area:.3f}")


# =============================================================================
# Routed DEF and netlist
# =============================================================================

# A copy of the first vertical M7 wire is put on a track inside the first
# reserved stripe.
def m7_wire_in_stripe():
    text = read(ROUTED_DEF)
    stripe = re.search(r"^\s+- LAYER M7 RECT \( (\d+) \d+ \) \( (\d+) \d+ \)", text, re.M)
    x0, x1 = int(stripe.group(1)), int(stripe.group(2))
    track = 16 + 64 * ((x0 + x1) // 2 // 64)
    nets = text.index("\nNETS ")
    wire = re.compile(r"^(\s+)NEW M7 \( \d+ (\d+) \) \( \* (\d+) \)$", re.M).search(text, nets)
    indent, y0, y1 = wire.groups()
    added = f"{indent}NEW M7 ( {track} {y0} ) ( * {y1} )\n"
    write(ROUTED_DEF, text[:wire.end() + 1] + added + text[wire.end() + 1:])


def slvt_everywhere():
    text = read(NETLIST)
    write(NETLIST, re.sub(r"_ASAP7_75t_R ", "_ASAP7_75t_SL ", text))


# Scan flops as (start, end, name, SI net, QN net), in netlist order.
def scan_flops(text):
    flops = []
    for match in re.finditer(r"^\s*SDFH\S+\s+(\S+)\s+\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(2)))
        flops.append((match.start(2), match.end(2), match.group(1), pins["SI"], pins["QN"]))
    return flops


def set_scan_input(text, flop, net):
    start, end = flop[0], flop[1]
    body = re.sub(r"\.SI\([^)]*\)", f".SI({net})", text[start:end])
    return text[:start] + body + text[end:]


# The first flop whose scan input comes from another flop shifts in its own
# output instead, which cuts its chain.
def scan_chain_cut():
    text = read(NETLIST)
    flops = scan_flops(text)
    outputs = {flop[4] for flop in flops}
    flop = next(flop for flop in flops if flop[3] in outputs)
    write(NETLIST, set_scan_input(text, flop, flop[4]))


# Two flops of one chain, ten links apart, trade their scan inputs, as a
# stitch that swapped them on one side only would leave it. The links
# between them then close on themselves.
def scan_flops_swapped():
    text = read(NETLIST)
    flops = scan_flops(text)
    by_output = {flop[4]: flop for flop in flops}

    # A hold buffer on a scan link ends the walk, so the pair is taken from
    # the first flop whose next ten links run from flop to flop.
    def tenth_link(flop):
        for _ in range(10):
            if flop[3] not in by_output:
                return None
            flop = by_output[flop[3]]
        return flop

    pairs = ((flop, tenth_link(flop)) for flop in flops)
    first, second = next(((flop, other) for flop, other in pairs if other is not None), (None, None))
    if first is None:
        sys.exit("plant: no chain runs ten links from flop to flop")
    later, earlier = sorted((first, second), key=lambda flop: flop[0], reverse=True)
    text = set_scan_input(text, later, earlier[3])
    text = set_scan_input(text, earlier, later[3])
    write(NETLIST, text)


FAULTS = {
    "macro_turned": macro_turned,
    "pin_wrong_side": pin_wrong_side,
    "cell_in_keepout": cell_in_keepout,
    "outline_underfilled": outline_underfilled,
    "m7_wire_in_stripe": m7_wire_in_stripe,
    "slvt_everywhere": slvt_everywhere,
    "scan_chain_cut": scan_chain_cut,
    "scan_flops_swapped": scan_flops_swapped,
}

if __name__ == "__main__":
    if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__ + "faults: " + " ".join(FAULTS))
    FAULTS[sys.argv[1]]()
