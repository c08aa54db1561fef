# =============================================================================
# layout_image.py
# Pictures of the routed layout and its track occupancy
# =============================================================================

# Run as: klayout -zz -r flow/layout_image.py -rd gds=FINAL.gds
#         -rd design=FINAL.def -rd folder=OUT

import os
import re
import struct
import zlib

import pya

os.makedirs(folder, exist_ok=True)

# =============================================================================
# Routed layout
# =============================================================================

# Routing layers only, each in a solid color, so that the wiring over the
# SRAM row and the bands shows. The cells and the grid are left out.
colors = {20: 0x3060ff, 30: 0x20b040, 40: 0xe03030, 50: 0xff9900, 60: 0x00b0c0, 70: 0xb040d0}

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for layer, rgb in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = rgb
    node.frame_color = rgb
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(os.path.join(folder, "routed.png"), 2400, 1100)
view.save_image(os.path.join(folder, "layout.png"), 800, 370)
print(f"layout_image: wrote {folder}/routed.png and {folder}/layout.png")

# =============================================================================
# Track occupancy
# =============================================================================

# The routed length of signal wire on each layer in a square of 2 um, over
# the length that the layer's tracks give there, worst layer first. Supply
# straps and the M7 stripes are not taken off, so a stripe column can read
# full at well under its own limit.
pitches = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
square = 2.0

with open(design) as text:
    head = text.read(4000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
step = int(square * units)
columns = (die[2] - die[0] + step - 1) // step
rows = (die[3] - die[1] + step - 1) // step
length = {layer: [0.0] * (columns * rows) for layer in pitches}

point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def add_segment(layer, a, b):
    """Spread a straight piece over the squares that it crosses."""
    grid = length[layer]
    if a[1] == b[1]:
        row = min(rows - 1, max(0, (a[1] - die[1]) // step))
        low, high = sorted((a[0] - die[0], b[0] - die[0]))
        for column in range(low // step, min(columns, high // step + 1)):
            start, end = max(low, column * step), min(high, (column + 1) * step)
            grid[row * columns + column] += max(0, end - start)
    elif a[0] == b[0]:
        column = min(columns - 1, max(0, (a[0] - die[0]) // step))
        low, high = sorted((a[1] - die[1], b[1] - die[1]))
        for row in range(low // step, min(rows, high // step + 1)):
            start, end = max(low, row * step), min(high, (row + 1) * step)
            grid[row * columns + column] += max(0, end - start)


in_nets = False
statement = []
with open(design) as text:
    for line in text:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        route = " ".join(statement)
        statement = []
        for part in re.split(r"\+\s+ROUTED|\bNEW\b", route)[1:]:
            words = part.split()
            if not words or words[0] not in pitches:
                continue
            last = [0, 0]
            points = []
            for x, y in point.findall(part):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                points.append(tuple(last))
            for a, b in zip(points, points[1:]):
                add_segment(words[0], a, b)

tracks = {layer: square / pitch * step for layer, pitch in pitches.items()}
usage = [max(length[layer][k] / tracks[layer] for layer in pitches) for k in range(columns * rows)]

def color(value):
    """White through yellow and orange to red at 100% and above."""
    value = max(0.0, min(value, 1.0))
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


scale = 6
lines = []
for row in reversed(range(rows)):
    pixels = bytearray()
    for column in range(columns):
        pixels.extend(bytes(color(usage[row * columns + column])) * scale)
    lines.extend([b"\x00" + bytes(pixels)] * scale)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(lines), 9))
png += chunk(b"IEND", b"")
with open(os.path.join(folder, "congestion.png"), "wb") as image:
    image.write(png)

worst = max(usage)
crowded = sum(1 for value in usage if value > 0.9) / len(usage)
print(f"layout_image: wrote {folder}/congestion.png, {columns} x {rows} squares of {square} um, "
      f"worst {100 * worst:.0f}%, {100 * crowded:.2f}% of squares over 90%")
