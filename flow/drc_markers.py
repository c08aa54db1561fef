#!/usr/bin/env python3
# =============================================================================
# drc_markers.py
# Deck markers counted by rule and layout shape
# =============================================================================
"""Counts the drc check's markers by rule and by the DEF shape that each
one touches."""

import argparse
import math
import re
import sys
import time

# Coordinates are kept as integers of 10 fm, so that the markers' five
# decimals of a micron and the DEF's database units both stay exact.
SCALE = 100000
BIN = 2 * SCALE

SHAPES = [
    "rail stack to M5",
    "SRAM pin to M5 strap",
    "stack M5 to M8",
    "other supply vias",
    "signal vias",
    "signal wires",
    "supply wires",
    "cells",
]
RANK = {name: rank for rank, name in enumerate(SHAPES)}
UNMATCHED = "unmatched"

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
MARKER = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
RULE_LAYER = re.compile(r"^(M|V)(\d+)$")

ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# Micron text to 10 fm steps
def fine(text):
    if not NUMBER.match(text):
        raise ValueError(text)
    value = round(float(text) * SCALE)
    if abs(value - float(text) * SCALE) > 1e-3:
        raise ValueError(text)
    return value


# =============================================================================
# Markers
# =============================================================================

# Judged layer of a rule, None for the cells' own layers
def rule_layer(rule, routing_layers):
    layer = rule.split(".")[0]
    match = RULE_LAYER.match(layer)
    if not match or layer not in routing_layers:
        return None
    if match.group(1) == "M" and int(match.group(2)) <= 1:
        return None
    if match.group(1) == "V" and int(match.group(2)) == 0:
        return None
    return layer


def read_markers(path):
    markers = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = MARKER.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed marker line: {line.rstrip()!r}")
            rule = match.group(1)
            try:
                x1, y1, x2, y2 = (fine(text) for text in match.groups()[1:])
            except ValueError as error:
                raise InputError(f"{path}:{number}: bad coordinate {error} in {line.rstrip()!r}")
            markers.append((rule, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return markers


class MarkerIndex:

    def __init__(self, markers, routing_layers):
        self.markers = markers
        self.bins = {}
        for index, (rule, x1, y1, x2, y2) in enumerate(markers):
            layer = rule_layer(rule, routing_layers) or "cell"
            grid = self.bins.setdefault(layer, {})
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    grid.setdefault((bx, by), []).append(index)
        self.matches = [dict() for _ in markers]

    def near(self, layer, x1, y1, x2, y2):
        grid = self.bins.get(layer)
        if not grid:
            return ()
        found = set()
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                found.update(grid.get((bx, by), ()))
        return found

    def touch_rect(self, layer, rect, shape, via="-"):
        x1, y1, x2, y2 = rect
        for index in self.near(layer, x1, y1, x2, y2):
            _, mx1, my1, mx2, my2 = self.markers[index]
            if mx1 <= x2 and x1 <= mx2 and my1 <= y2 and y1 <= my2:
                self.note(index, shape, via)

    def touch_cuts(self, layer, array, shape, via):
        # An array is x and y of its first cut, cut width and height, x and y
        # pitch, columns and rows. The V1 arrays under the rails hold some
        # 10,000 cuts each, so only the cuts near a marker are looked at.
        x0, y0, width, height, pitch_x, pitch_y, columns, rows = array
        x_end = x0 + (columns - 1) * pitch_x + width
        y_end = y0 + (rows - 1) * pitch_y + height
        for index in self.near(layer, x0, y0, x_end, y_end):
            _, mx1, my1, mx2, my2 = self.markers[index]
            if not (mx1 <= x_end and x0 <= mx2 and my1 <= y_end and y0 <= my2):
                continue
            if columns > 1:
                first = max(0, math.ceil((mx1 - x0 - width) / pitch_x))
                last = min(columns - 1, (mx2 - x0) // pitch_x)
                if first > last:
                    continue
            if rows > 1:
                first = max(0, math.ceil((my1 - y0 - height) / pitch_y))
                last = min(rows - 1, (my2 - y0) // pitch_y)
                if first > last:
                    continue
            self.note(index, shape, via)

    def note(self, index, shape, via):
        self.matches[index].setdefault(shape, set()).add(via)


# =============================================================================
# LEF
# =============================================================================

def lef_tokens(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield word


# Layer widths, fixed vias and macro sizes, in microns
def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        try:
            tokens = list(lef_tokens(path))
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word == "PROPERTYDEFINITIONS":
                position = tokens.index("PROPERTYDEFINITIONS", position + 1) + 1
                continue
            if word == "LAYER" and position + 1 < len(tokens):
                name = tokens[position + 1]
                end = tokens.index(name, position + 2)
                while tokens[end - 1] != "END":
                    end = tokens.index(name, end + 1)
                body = tokens[position + 2:end]
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                if kind in ("ROUTING", "CUT"):
                    width = float(body[body.index("WIDTH") + 1]) if "WIDTH" in body else None
                    layers[name] = (kind, width)
                position = end + 1
                continue
            if word == "VIA" and position + 1 < len(tokens):
                name = tokens[position + 1]
                end = position + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[position + 2:end]
                shapes = []
                layer = None
                for step, item in enumerate(body):
                    if item == "LAYER":
                        layer = body[step + 1]
                    elif item == "RECT":
                        shapes.append((layer, tuple(float(value) for value in body[step + 1:step + 5])))
                vias[name] = shapes
                position = end + 2
                continue
            if word == "VIARULE":
                end = position + 2
                while not (tokens[end] == "END" and tokens[end + 1] == tokens[position + 1]):
                    end += 1
                position = end + 2
                continue
            if word == "MACRO" and position + 1 < len(tokens):
                name = tokens[position + 1]
                end = position + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[position + 2:end]
                kind = body[body.index("CLASS") + 1] if "CLASS" in body else "CORE"
                if "SIZE" not in body:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                at = body.index("SIZE")
                macros[name] = (kind, float(body[at + 1]), float(body[at + 3]))
                position = end + 2
                continue
            position += 1
    return layers, vias, macros


# =============================================================================
# DEF
# =============================================================================

class Design:

    def __init__(self, path, layers, lef_vias, macros, index):
        self.path = path
        self.layers = layers
        self.lef_vias = lef_vias
        self.macros = macros
        self.index = index
        self.dbu = None
        self.vias = {}
        self.labels = {}
        self.rules = {}
        self.blocks = []
        self.supply_vias = []
        self.counts = {"supply vias": 0, "signal vias": 0, "signal wires": 0, "cells": 0}

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    # Statements ---------------------------------------------------------------

    def read(self):
        section = None
        statement = []
        start = 0
        sections = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS")
        seen = set()
        try:
            source = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read DEF {self.path}: {error.strerror}")
        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.dbu = int(words[3])
                    elif words[0] in sections:
                        if self.dbu is None:
                            self.fail(number, "no UNITS DISTANCE MICRONS before the sections")
                        section = words[0]
                        seen.add(section)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        self.fail(start, f"statement not closed in {section}")
                    section = None
                    continue
                if not statement:
                    start = number
                    if words[0] != "-":
                        self.fail(number, f"unexpected line in {section}: {line.strip()[:60]}")
                statement.extend(words)
                if words[-1] == ";":
                    self.statement(section, statement, start)
                    statement = []
        for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if name not in seen:
                raise InputError(f"{self.path}: no {name} section")
        self.match_supply_vias()

    def statement(self, section, words, number):
        try:
            self.read_statement(section, words, number)
        except (ValueError, IndexError, KeyError):
            self.fail(number, f"unparsed statement in {section}: {' '.join(words)[:80]}")

    def read_statement(self, section, words, number):
        if section == "VIAS":
            self.define_via(words, number)
        elif section == "NONDEFAULTRULES":
            self.define_rule(words)
        elif section == "COMPONENTS":
            self.place(words, number)
        elif section == "SPECIALNETS":
            self.route(words, number, special=True)
        else:
            self.route(words, number, special=False)

    def to_fine(self, value):
        return int(value) * SCALE // self.dbu

    # Vias ---------------------------------------------------------------------

    def define_via(self, words, number):
        name = words[1]
        options = {}
        rects = []
        position = 2
        while position < len(words) and words[position] != ";":
            if words[position] != "+":
                self.fail(number, f"via {name}: unexpected {words[position]}")
            key = words[position + 1]
            if key == "RECT":
                layer = words[position + 2]
                x1, y1, x2, y2 = (int(words[position + n]) for n in (4, 5, 8, 9))
                rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                position += 11
                continue
            if key == "POLYGON" or key == "PATTERN":
                self.fail(number, f"via {name}: {key} is not read")
            values = []
            position += 2
            while position < len(words) and words[position] not in ("+", ";"):
                values.append(words[position])
                position += 1
            options[key] = values
        if rects:
            self.vias[name] = self.fixed_via(rects)
        elif "VIARULE" in options:
            self.vias[name] = self.generated_via(name, options, number)
            self.labels[name] = options["VIARULE"][0] + " rule"
        else:
            self.fail(number, f"via {name} has neither rectangles nor a rule")

    def fixed_via(self, rects):
        metals = []
        cuts = []
        for layer, (x1, y1, x2, y2) in rects:
            box = tuple(self.to_fine(value) for value in (x1, y1, x2, y2))
            if self.layers.get(layer, ("",))[0] == "CUT":
                cuts.append((layer, (box[0], box[1], box[2] - box[0], box[3] - box[1], 1, 1, 1, 1)))
            else:
                metals.append((layer, box))
        return metals, cuts

    def generated_via(self, name, options, number):
        try:
            bottom, cut_layer, top = options["LAYERS"]
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            enclosure = [int(value) for value in options["ENCLOSURE"]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            self.fail(number, f"via {name}: incomplete rule via")
        span_x = columns * cut_x + (columns - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        x0 = origin_x - span_x // 2
        y0 = origin_y - span_y // 2
        metals = []
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            box = (x0 - ex + ox, y0 - ey + oy, x0 + span_x + ex + ox, y0 + span_y + ey + oy)
            metals.append((layer, tuple(self.to_fine(value) for value in box)))
        cut = (self.to_fine(x0), self.to_fine(y0), self.to_fine(cut_x), self.to_fine(cut_y),
               self.to_fine(cut_x + space_x), self.to_fine(cut_y + space_y), columns, rows)
        return metals, [(cut_layer, cut)]

    def lef_via(self, name):
        shapes = self.lef_vias.get(name)
        if shapes is None:
            return None
        rects = [(layer, tuple(round(value * self.dbu) for value in rect)) for layer, rect in shapes]
        via = self.fixed_via(rects)
        self.vias[name] = via
        return via

    def via_shapes(self, name, orient, number):
        via = self.vias.get(name) or self.lef_via(name)
        if via is None:
            self.fail(number, f"unknown via {name}")
        if orient == "N":
            return via
        turn = ORIENTS[orient]
        metals = []
        for layer, (x1, y1, x2, y2) in via[0]:
            metals.append((layer, self.turned_box(turn, x1, y1, x2, y2)))
        cuts = []
        for layer, (x0, y0, width, height, pitch_x, pitch_y, columns, rows) in via[1]:
            for column in range(columns):
                for row in range(rows):
                    x1 = x0 + column * pitch_x
                    y1 = y0 + row * pitch_y
                    box = self.turned_box(turn, x1, y1, x1 + width, y1 + height)
                    cuts.append((layer, (box[0], box[1], box[2] - box[0], box[3] - box[1], 1, 1, 1, 1)))
        return metals, cuts

    @staticmethod
    def turned_box(turn, x1, y1, x2, y2):
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))

    def define_rule(self, words):
        name = words[1]
        widths = {}
        for position, word in enumerate(words):
            if word == "LAYER" and words[position + 2] == "WIDTH":
                widths[words[position + 1]] = int(words[position + 3])
        self.rules[name] = widths

    # Components ---------------------------------------------------------------

    def place(self, words, number):
        name, master = words[1], words[2]
        at = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                at = position
                break
        if at is None:
            return
        if master not in self.macros:
            self.fail(number, f"no LEF for master {master} of {name}")
        kind, width, height = self.macros[master]
        x, y = int(words[at + 2]), int(words[at + 3])
        orient = words[at + 5]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (self.to_fine(x), self.to_fine(y),
               self.to_fine(x + round(width * self.dbu)), self.to_fine(y + round(height * self.dbu)))
        if kind == "BLOCK":
            self.blocks.append(box)
        elif kind == "CORE":
            self.index.touch_rect("cell", box, "cells")
            self.counts["cells"] += 1

    # Routing ------------------------------------------------------------------

    def route(self, words, number, special):
        rule = {}
        if "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            if rule_name not in self.rules:
                self.fail(number, f"unknown rule {rule_name}")
            rule = self.rules[rule_name]
        position = 0
        routing = False
        while position < len(words):
            word = words[position]
            if word == "+" and position + 1 < len(words):
                key = words[position + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    position = self.piece(words, position + 2, number, special, rule)
                    continue
                if key == "SHIELD":
                    routing = True
                    position = self.piece(words, position + 3, number, special, rule)
                    continue
                if key in ("RECT", "POLYGON") and special:
                    self.fail(number, f"special net {words[1]}: + {key} is not read")
                routing = False
                position += 2
                continue
            if word == "NEW" and routing:
                position = self.piece(words, position + 1, number, special, rule)
                continue
            position += 1

    def piece(self, words, position, number, special, rule):
        # One piece, up to the next NEW, + or ;
        layer = words[position]
        if layer not in self.layers:
            self.fail(number, f"unknown layer {layer}")
        position += 1
        width = None
        widths = rule
        if special:
            width = int(words[position])
            position += 1
        points = []
        previous = None
        while position < len(words):
            word = words[position]
            if word in ("NEW", ";"):
                break
            if word == "+":
                key = words[position + 1]
                if key in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                    continue
                break
            if word == "TAPER":
                widths = {}
                position += 1
                continue
            if word == "TAPERRULE":
                widths = self.rules[words[position + 1]]
                position += 2
                continue
            if word in ("STYLE", "MASK"):
                position += 2
                continue
            if word == "VIRTUAL":
                self.fail(number, "VIRTUAL points are not read")
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                previous = (x, y)
                points.append((x, y, extension))
                position = close + 1
                continue
            if word == "RECT":
                if not points:
                    self.fail(number, "RECT without a point")
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = (int(words[position + n]) for n in (2, 3, 4, 5))
                box = (self.to_fine(x + dx1), self.to_fine(y + dy1), self.to_fine(x + dx2), self.to_fine(y + dy2))
                self.index.touch_rect(layer, box, "supply wires" if special else "signal wires")
                position += 7
                continue
            # A via name, with an orientation and a DO BY STEP array maybe.
            if not points:
                self.fail(number, f"via {word} without a point")
            orient = "N"
            if position + 1 < len(words) and words[position + 1] in ORIENTS:
                orient = words[position + 1]
                position += 1
            repeat = (1, 1, 0, 0)
            if position + 1 < len(words) and words[position + 1] == "DO":
                repeat = tuple(int(words[position + n]) for n in (2, 4, 6, 7))
                position += 7
            x, y, _ = points[-1]
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    self.via(word, orient, x + column * repeat[2], y + row * repeat[3], number, special)
            position += 1
        if len(points) > 1:
            if width is None:
                width = widths.get(layer) or round(self.layers[layer][1] * self.dbu)
            self.wires(layer, points, width, special)
        return position

    def wires(self, layer, points, width, special):
        shape = "supply wires" if special else "signal wires"
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            # Regular wiring ends half a width past its points, special wiring
            # at its points, unless the point gives its own extension.
            if e1 is None:
                e1 = 0 if special else half
            if e2 is None:
                e2 = 0 if special else half
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                box = (low, y1 - half, high, y1 + width - half)
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                box = (x1 - half, low, x1 + width - half, high)
            else:
                raise InputError(f"{self.path}: diagonal wire on {layer} at ({x1} {y1})")
            self.index.touch_rect(layer, tuple(self.to_fine(value) for value in box), shape)
            if not special:
                self.counts["signal wires"] += 1

    def via(self, name, orient, x, y, number, special):
        metals, cuts = self.via_shapes(name, orient, number)
        fx, fy = self.to_fine(x), self.to_fine(y)
        if special:
            self.supply_vias.append((name, fx, fy, metals, cuts))
            self.counts["supply vias"] += 1
            return
        self.counts["signal vias"] += 1
        label = self.labels.get(name, name)
        for layer, (x1, y1, x2, y2) in metals:
            self.index.touch_rect(layer, (x1 + fx, y1 + fy, x2 + fx, y2 + fy), "signal vias", label)
        for layer, (x0, y0, *rest) in cuts:
            self.index.touch_cuts(layer, (x0 + fx, y0 + fy, *rest), "signal vias", label)

    # Supply vias --------------------------------------------------------------

    def match_supply_vias(self):
        # The shape of a supply via depends on the other vias at its point,
        # so the supply vias are matched once the whole DEF has been read.
        stacks = {}
        for name, x, y, metals, cuts in self.supply_vias:
            stacks.setdefault((x, y), set()).update(layer for layer, _ in cuts)
        for name, x, y, metals, cuts in self.supply_vias:
            shape = self.supply_shape(cuts, stacks[(x, y)], x, y)
            label = self.labels.get(name, name)
            for layer, (x1, y1, x2, y2) in metals:
                self.index.touch_rect(layer, (x1 + x, y1 + y, x2 + x, y2 + y), shape, label)
            for layer, (x0, y0, *rest) in cuts:
                self.index.touch_cuts(layer, (x0 + x, y0 + y, *rest), shape, label)

    # The SRAM straps use the same M4 to M5 via as the rail stacks, which
    # are told apart by the V2 and V3 cuts under them.
    def supply_shape(self, cuts, stack, x, y):
        layers = {layer for layer, _ in cuts}
        if layers & {"V2", "V3", "V4"} and "V2" in stack and "V3" in stack:
            return "rail stack to M5"
        if layers & {"V5", "V6", "V7"}:
            return "stack M5 to M8"
        if layers == {"V4"} and self.over_block(x, y):
            return "SRAM pin to M5 strap"
        return "other supply vias"

    def over_block(self, x, y):
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in self.blocks)


# =============================================================================
# Table
# =============================================================================

def classify(index):
    # First listed shape of each marker
    counts = {}
    shared = 0
    for number, (rule, *_) in enumerate(index.markers):
        held = index.matches[number]
        if not held:
            key = (rule, UNMATCHED, "-")
        else:
            shape = min(held, key=RANK.get)
            key = (rule, shape, "+".join(sorted(held[shape])))
            shared += len(held) > 1
        counts[key] = counts.get(key, 0) + 1
    return counts, shared


def aligned(header, body, footer, numeric):
    rows = [header] + body + [footer]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [text.rjust(width) if column in numeric else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule, line(footer), rule]


def report(counts, lines, shared, markers_path, design_path):
    order = {name: rank for rank, name in enumerate(SHAPES + [UNMATCHED])}
    rows = sorted(counts.items(), key=lambda item: (order[item[0][1]], item[0][0], item[0][2]))
    total = sum(counts.values())
    body = [(rule, shape, via, f"{count:,}") for (rule, shape, via), count in rows]
    text = [f"Markers: {markers_path} ({lines:,} lines)", f"Layout:  {design_path}", ""]
    text += aligned(("Rule", "Shape", "Via", "Markers"), body, ("Total", "", "", f"{total:,}"), {3})

    by_shape = {}
    for (_, shape, _), count in counts.items():
        by_shape[shape] = by_shape.get(shape, 0) + count
    body = [(shape, f"{by_shape[shape]:,}") for shape in SHAPES + [UNMATCHED] if shape in by_shape]
    text += [""] + aligned(("Shape", "Markers"), body, ("Total", f"{total:,}"), {1})
    text += ["", f"{shared:,} markers touch more than one kind of shape and are counted under the one "
             "listed first."]
    return "\n".join(text) + "\n", total


def main():
    parser = argparse.ArgumentParser(description="Count deck markers by rule and layout shape.")
    parser.add_argument("--markers", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    started = time.time()

    try:
        markers = read_markers(arguments.markers)
        with open(arguments.markers) as source:
            lines = sum(1 for _ in source)
        layers, lef_vias, macros = read_lefs(arguments.lef)
        if not layers:
            raise InputError("no routing or cut layers in the LEF files")
        index = MarkerIndex(markers, layers)
        design = Design(arguments.design, layers, lef_vias, macros, index)
        design.read()
    except OSError as error:
        print(f"drc_markers: FAIL cannot read {error.filename}: {error.strerror}")
        return 1
    except InputError as error:
        print(f"drc_markers: FAIL {error}")
        return 1

    counts, shared = classify(index)
    text, total = report(counts, lines, shared, arguments.markers, arguments.design)
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    read = design.counts
    print(f"\nRead {read['cells']:,} cells, {read['supply vias']:,} supply vias, {read['signal vias']:,} "
          f"signal vias and {read['signal wires']:,} signal wire segments in {time.time() - started:.0f} s.")
    if total != lines or total != len(markers):
        print(f"drc_markers: FAIL the table holds {total:,} markers and the file {lines:,} lines")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
