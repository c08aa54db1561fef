# =============================================================================
# layout_image.py
# Pictures of the routed layout, its units and track occupancy
# =============================================================================

# Run as: klayout -zz -r flow/layout_image.py -rd gds=FINAL.gds
#         -rd design=FINAL.def -rd lefs="LEF ..." -rd folder=OUT

import collections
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
print(f"layout_image: wrote {folder}/routed.png")

# =============================================================================
# Design
# =============================================================================

# Size and output pins of every master.
sizes = {}
outputs = collections.defaultdict(set)
for path in lefs.split():
    macro = pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and words[1] == macro:
                macro = pin = None

with open(design) as text:
    head = text.read(4000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]

# Placed instances, signal ports, the pins on each net and every routed
# piece of signal wire, in one pass.
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")

instances = {}
ports = []
nets = []
wires = []
section = None
statement = []
with open(design) as text:
    for line in text:
        if section is None:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        entry = " ".join(statement)
        statement = []
        words = entry.split()
        where = placed.search(entry)
        if section == "COMPONENTS" and where:
            instances[words[1]] = (words[2], int(where.group(1)), int(where.group(2)), where.group(3))
        elif section == "PINS" and where and "USE SIGNAL" in entry:
            ports.append((int(where.group(1)), int(where.group(2))))
        elif section == "NETS":
            pins = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            nets.append([(name, pin) for name, pin in connection.findall(pins) if name != "PIN"])
            for part in re.split(r"\+\s+ROUTED|\bNEW\b", entry)[1:]:
                words = part.split()
                if not words or not re.fullmatch(r"M\d", words[0]):
                    continue
                last = [0, 0]
                points = []
                for x, y in point.findall(part):
                    last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                    points.append(tuple(last))
                for a, b in zip(points, points[1:]):
                    wires.append((words[0], a, b))

print(f"layout_image: read {len(instances)} instances, {len(ports)} signal ports, {len(nets)} nets, "
      f"{len(wires)} pieces of wire")

# =============================================================================
# Track occupancy
# =============================================================================

# The routed length of signal wire on each layer in a square of 2 um, over
# the length that the layer's tracks give there, worst layer first. Supply
# straps and the M7 stripes are not taken off, so a stripe column can read
# full at well under its own limit.
pitches = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
square = 2.0

step = int(square * units)
columns = (die[2] - die[0] + step - 1) // step
rows = (die[3] - die[1] + step - 1) // step
length = {layer: [0.0] * (columns * rows) for layer in pitches}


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


for layer, a, b in wires:
    if layer in pitches:
        add_segment(layer, a, b)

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

# =============================================================================
# Units
# =============================================================================

# Synthesis is flat, so only the registers, clock gates and macros keep the
# name of their unit. Every other logic cell takes the unit of the nearest
# register or macro that it feeds, failing that of the nearest that feeds it.
# Clock tree and repair buffers are passed through and stay in "other". Scan
# and clock pins are not followed, because the chains and the tree cross
# every unit.
unit_colors = {
    "front end": 0x4e79a7,
    "lookup":    0xf28e2b,
    "slices":    0x59a14f,
    "tracker":   0xe15759,
    "replay":    0xb07aa1,
    "coalescer": 0xedc948,
    "CSR":       0x76b7b2,
    "init":      0xff9da7,
    "other":     0x707070,
}
unit_of_module = {
    "u_frontend": "front end", "u_lookup": "lookup", "u_slice": "slices", "u_tracker": "tracker",
    "u_replay": "replay", "u_coalescer": "coalescer", "u_csr": "CSR", "u_init": "init",
}
physical = re.compile(r"TAPCELL|FILLER|DECAP")
helper = re.compile(r"clkbuf|clkload|sram_tap|rebuffer|load_slew|hold|split|wire|max_length|input|output")
unfollowed = {"CLK", "clk", "SE", "SI"}

unit = {}
for name, (master, *_) in instances.items():
    module = re.match(r"(u_[a-z_]+?)(?:_\d+)?\.", name)
    if physical.match(master):
        continue
    if module:
        unit[name] = unit_of_module.get(module.group(1), "other")
    elif helper.match(name):
        unit[name] = "other"

fanin = collections.defaultdict(list)
fanout = collections.defaultdict(list)
for pins in nets:
    sources = [name for name, pin in pins if pin in outputs[instances[name][0]]]
    sinks = [name for name, pin in pins if pin not in outputs[instances[name][0]] and pin not in unfollowed]
    for source in sources:
        fanout[source].extend(sinks)
    for sink in sinks:
        fanin[sink].extend(sources)

carried = {name: label for name, label in unit.items() if label != "other"}
for neighbours in (fanin, fanout):
    queue = collections.deque(carried)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other not in carried:
                carried[other] = carried[name]
                queue.append(other)

for name, (master, *_) in instances.items():
    if not physical.match(master):
        unit[name] = unit.get(name) or carried.get(name, "other")
counts = collections.Counter(unit.values())
print("layout_image: cells by unit, " + ", ".join(f"{label} {counts[label]}" for label in unit_colors))

# =============================================================================
# Picture by unit
# =============================================================================

# Drawn from the DEF into a layout of its own: the signal wires faint, the
# cells filled by unit, the macros outlined and named, and each signal port
# as a tick outside the die edge. Ports lie a fraction of a micron apart, so
# a tick is far wider than the pin.
picture = pya.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("tagcache")
micron = units
generator = pya.TextGenerator.default_generator()


def add_text(layer, text, x, y, height, centered=False):
    """Glyphs of the given height, from the lower left or centred on x, y."""
    region = generator.text(text, picture.dbu, height / (generator.height() * generator.dbu()))
    box = region.bbox()
    if centered:
        region.move(x - box.center().x, y - box.center().y)
    else:
        region.move(x - box.left, y - box.bottom)
    top.shapes(layer).insert(region)


# Layers from the bottom up: number, fill color, frame color, hollow.
styles = {"wires": (1, 0xe4e4e4, 0xe4e4e4, False)}
for index, (label, rgb) in enumerate(unit_colors.items()):
    styles[label] = (10 + index, rgb, rgb, False)
styles.update({"die": (2, 0x000000, 0x808080, True), "macros": (3, 0x000000, 0x202020, True),
               "ports": (4, 0xa01010, 0xa01010, False), "text": (5, 0x000000, 0x000000, False)})
layers = {name: picture.layer(number, 0) for name, (number, *_) in styles.items()}

for layer, a, b in wires:
    top.shapes(layers["wires"]).insert(pya.Box(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))

for name, (master, x, y, orient) in instances.items():
    width, height = (round(value * micron) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        top.shapes(layers["macros"]).insert(box)
        lines = [f"{word} {number}" for word, number in re.findall(r"u_([a-z]+)_(\d+)", name)]
        for row, line in enumerate(lines):
            add_text(layers["text"], line, box.center().x, box.center().y + (len(lines) / 2 - row - 0.5) * 3.6 * micron,
                     2.6, centered=True)
    elif name in unit:
        top.shapes(layers[unit[name]]).insert(box)

tick, half = 3 * micron, micron // 4
left, bottom, right, upper = die
top.shapes(layers["die"]).insert(pya.Box(*die))
for x, y in ports:
    distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": upper - y}
    side = min(distance, key=distance.get)
    if side == "west":
        box = pya.Box(left - tick, y - half, left, y + half)
    elif side == "east":
        box = pya.Box(right, y - half, right + tick, y + half)
    elif side == "south":
        box = pya.Box(x - half, bottom - tick, x + half, bottom)
    else:
        box = pya.Box(x - half, upper, x + half, upper + tick)
    top.shapes(layers["ports"]).insert(box)

# Legend in one row under the die.
key = 5 * micron
x, y = left, bottom - 16 * micron
entries = [(label, label) for label in unit_colors if counts[label]] + [("macros", "SRAM macro"), ("ports", "port")]
for layer, label in entries:
    top.shapes(layers[layer]).insert(pya.Box(x, y, x + key, y + key))
    add_text(layers["text"], label, x + key + micron * 1.5, y + micron // 2, 4.0)
    x += key + int((3.0 * len(label) + 8.0) * micron)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (number, fill, frame, hollow) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 2 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
margin = 6 * micron
frame = pya.DBox(left - margin, bottom - 22 * micron, right + margin, upper + margin).transformed(
    pya.DCplxTrans(picture.dbu))
pixels = 4.0
view.save_image_with_options(os.path.join(folder, "layout.png"), round(frame.width() * pixels),
                             round(frame.height() * pixels), 0, 1, 0, frame, False)
print(f"layout_image: wrote {folder}/layout.png")
