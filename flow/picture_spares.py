#!/usr/bin/env python3
"""Draws a layout's spare cell groups and, for an ECO layout, the spares it used and its nets' wires."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
KINDS = {"ff", "inv0", "inv1", "buf0", "buf1", "nand2", "nand3", "nor2", "nor3", "aoi", "oai", "xor", "tielo", "tiehi"}
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
MARKER_PIXELS = 7
LEGEND_PIXELS = 26

# fill, frame, frame width in pixels, hollow; later ones are drawn on top
STYLES = {
    "paper": (0xFFFFFF, 0xFFFFFF, 1, False),
    "macro": (0x505050, 0x505050, 1, False),
    "logic": (0xC8C8C8, 0xC8C8C8, 1, False),
    "logic_zoom": (0xD8D8D8, 0xA8A8A8, 1, False),
    "spare": (0x9BD79B, 0x9BD79B, 1, False),
    "spare_zoom": (0x9BD79B, 0x3C963C, 1, False),
    "die": (0x000000, 0x000000, 1, True),
    "zoom": (0x000000, 0x000000, 1, True),
    "M1": (0x808080, 0x808080, 2, True),
    "M2": (0x1F5FE0, 0x1F5FE0, 2, True),
    "M3": (0xD000D0, 0xD000D0, 2, True),
    "M4": (0x00A8A8, 0x00A8A8, 2, True),
    "M5": (0x8B5A00, 0x8B5A00, 2, True),
    "M6": (0xFFB000, 0xFFB000, 2, True),
    "M7": (0x6A3D9A, 0x6A3D9A, 2, True),
    "free_group": (0x1A9641, 0x1A9641, 2, True),
    "used_group": (0xFF8C00, 0xFF8C00, 2, True),
    "used_spare": (0xE00000, 0x800000, 1, False),
    "used_marker": (0xE00000, 0xE00000, 2, True),
    # the text's origin dot takes the layer colour and the letters the view's text colour
    "text": (0xFFFFFF, 0xFFFFFF, 1, False),
}
WIRES = {name for name in STYLES if re.match(r"^M\d$", name)}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = set()
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return sizes, inputs


def statements(lines):
    pending = []
    for line in lines:
        if line.startswith("END "):
            return
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending).strip()
            pending = []


def wires(text, units):
    """segments of one net's routing as (layer, [points]) and (layer, rect) in microns"""
    paths = []
    rects = []
    tokens = text.split()
    index = 0
    layer = None
    points = []
    inside = False

    def finish():
        if layer and len(points) > 1:
            paths.append((layer, list(points)))

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            finish()
            points = []
            index += 1
            inside = index < len(tokens) and tokens[index] in ROUTING
            if inside:
                index += 1
                layer = tokens[index]
            index += 1
            continue
        if not inside:
            index += 1
            continue
        if token == "NEW":
            finish()
            points = []
            layer = tokens[index + 1]
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if x is None or y is None:
                raise ValueError(f"'*' with no point before it in: {text[:120]}")
            points.append((x, y))
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            left, bottom, right, top = (float(value) / units for value in tokens[index + 2:end])
            x, y = points[-1]
            rects.append((layer, (x + left, y + bottom, x + right, y + top)))
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "VIRTUAL":
            finish()
            points = []
            index += 1
        elif token == ";":
            break
        else:
            # a via or TAPER, which leave the points as they are
            index += 1
    finish()
    return paths, rects


def read_def(path, touched):
    units = 1000.0
    die = None
    cells = {}
    spare_pins = {}
    routing = {}
    nets_read = False
    handle = open(path)
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS "):
            for statement in statements(handle):
                match = COMPONENT.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, float(x) / units, float(y) / units, orient)
        elif line.startswith("NETS "):
            nets_read = True
            for statement in statements(handle):
                head = re.split(r"\s\+\s", statement, maxsplit=1)
                words = head[0].split(maxsplit=2)
                if len(words) < 2 or words[0] != "-":
                    continue
                name = unescape(words[1])
                if "spare_" in head[0]:
                    for instance, pin in CONNECTION.findall(head[0]):
                        if SPARE.match(instance):
                            spare_pins.setdefault(instance, {})[pin] = name
                if name in touched:
                    routing[name] = wires(statement, units) if len(head) > 1 else ([], [])
    if die is None or not cells:
        raise ValueError(f"no die area or components in {path}")
    if not nets_read:
        raise ValueError(f"no NETS section in {path}")
    return die, cells, spare_pins, routing


def outline(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def spare_groups(cells, inputs, spare_pins):
    groups = {}
    used = set()
    for name, cell in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        number, kind = match.groups()
        if kind not in KINDS:
            raise ValueError(f"spare {name} of unknown kind {kind}")
        groups.setdefault(number, []).append(name)
        tie = f"spare_{number}_tie"
        # an input on no net counts as used, as the base ties every input
        pins = spare_pins.get(name, {})
        driven = [net for pin, net in pins.items() if pin not in inputs[cell[0]]]
        if any(pins.get(pin) != tie for pin in inputs[cell[0]]) or any(net != tie for net in driven):
            used.add(name)
    return groups, used


def mapped_spares(path):
    spares = set()
    for line in open(path):
        words = line.split()
        if words and words[0] == "gate" and "on" in words:
            spares.add(words[words.index("on") + 1])
        elif words and words[0] == "register" and len(words) > 1:
            spares.add(words[1])
    return spares


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}

    def shapes(self, style, legend):
        key = (legend, style)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def box(self, style, left, bottom, right, top, legend=False):
        self.shapes(style, legend).insert(db.DBox(left, bottom, right, top))

    def line(self, style, points, legend=False):
        self.shapes(style, legend).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0))

    def text(self, x, y, words):
        text = db.DText(words, db.DTrans(x, y))
        text.valign = db.VAlign.VAlignCenter
        self.shapes("text", True).insert(text)

    def write(self, png, area, width):
        height = int(round(width * area.height() / area.width()))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for legend, style in sorted(self.layers, key=lambda key: (key[0], list(STYLES).index(key[1]))):
            layer = self.layers[(legend, style)]
            fill, frame, thick, hollow = STYLES[style]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = thick
            properties.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(area)
        view.save_image(png, width, height)
        return height


def draw(png, area, width, die, cells, sizes, groups, used, routing, zoom_area, zoom):
    scale = width / area.width()
    picture = Picture()
    logic = "logic_zoom" if zoom else "logic"
    spare = "spare_zoom" if zoom else "spare"
    for name, cell in cells.items():
        if LEFT_OUT.match(cell[0]) or SPARE.match(name):
            continue
        picture.box(logic if "_ASAP7_" in cell[0] else "macro", *outline(cell, sizes))
    picture.box("die", *die)
    used_groups = 0
    for names in groups.values():
        boxes = [outline(cells[name], sizes) for name in names]
        for name, box in zip(names, boxes):
            picture.box("used_spare" if zoom and name in used else spare, *box)
        taken = any(name in used for name in names)
        margin = (5 if taken else 2) / scale
        left = min(box[0] for box in boxes) - margin
        bottom = min(box[1] for box in boxes) - margin
        right = max(box[2] for box in boxes) + margin
        top = max(box[3] for box in boxes) + margin
        used_groups += taken
        picture.box("used_group" if taken else "free_group", left, bottom, right, top)
    for paths, rects in routing.values():
        for layer, points in paths:
            picture.line(layer, points)
        for layer, rect in rects:
            picture.box(layer, *rect)
    for name in used:
        left, bottom, right, top = outline(cells[name], sizes)
        if zoom:
            ring = 3 / scale
            picture.box("used_marker", left - ring, bottom - ring, right + ring, top + ring)
        else:
            x, y = (left + right) / 2, (bottom + top) / 2
            half = MARKER_PIXELS / 2 / scale
            picture.box("used_spare", x - half, y - half, x + half, y + half)
    if zoom_area:
        picture.box("zoom", zoom_area.left, zoom_area.bottom, zoom_area.right, zoom_area.top)

    items = [(logic, "cells"), ("macro", "macros"), ("free_group", f"free spare groups {len(groups) - used_groups}")]
    if used or routing:
        items += [("used_group", f"groups in use {used_groups}"), ("used_spare", f"used spares {len(used)}")]
        items += [(layer, layer) for layer in sorted({layer for paths, _ in routing.values() for layer, _ in paths})]
    if zoom_area:
        items.append(("zoom", "zoom"))
    legend = LEGEND_PIXELS / scale
    picture.box("paper", area.left, area.bottom - legend, area.right, area.bottom - 1 / scale, True)
    x = area.left + 8 / scale
    y = area.bottom - legend / 2
    swatch = 5 / scale
    for style, words in items:
        if style in WIRES:
            picture.line(style, [(x - swatch, y), (x + swatch, y)], True)
        else:
            picture.box(style, x - swatch, y - swatch, x + swatch, y + swatch, True)
        picture.text(x + 2 * swatch, y, words)
        x += (len(words) * 8 + 32) / scale
    height = picture.write(png, db.DBox(area.left, area.bottom - legend, area.right, area.top), width)
    print(f"{png}: {width} x {height} px")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--touched", help="nets the ECO rerouted, one a line; makes the picture an ECO's")
    parser.add_argument("--mapping", help="the ECO's mapping, whose spares must be the used ones")
    parser.add_argument("--zoom", help="second picture around the used spares")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--zoom-width", type=int, default=1000)
    parser.add_argument("--zoom-margin", type=float, default=10.0)
    args = parser.parse_args()

    needed = [args.def_file] + args.lef + [path for path in (args.touched, args.mapping) if path]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print("error: missing input " + ", ".join(missing))
        return 1
    touched = set()
    if args.touched:
        touched = {unescape(line.strip()) for line in open(args.touched) if line.strip()}
        if not touched:
            print(f"error: no nets in {args.touched}")
            return 1

    sizes, inputs = read_lefs(args.lef)
    try:
        die, cells, spare_pins, routing = read_def(args.def_file, touched)
    except ValueError as error:
        print(f"error: {error}")
        return 1
    unknown = sorted({cell[0] for cell in cells.values() if cell[0] not in sizes and not LEFT_OUT.match(cell[0])})
    if unknown:
        print(f"error: {len(unknown)} masters of no known size, first {unknown[0]}")
        return 1
    try:
        groups, used = spare_groups(cells, inputs, spare_pins)
    except ValueError as error:
        print(f"error: {error}")
        return 1
    spares = sum(len(names) for names in groups.values())
    if not spares:
        print(f"error: no spare cells in {args.def_file}")
        return 1
    widest = max(max(outline(cells[name], sizes)[2] for name in names) - min(outline(cells[name], sizes)[0] for name in names)
                 for names in groups.values())
    used_groups = sum(1 for names in groups.values() if any(name in used for name in names))
    print(f"{args.def_file}: {len(groups)} spare groups, {spares} spares, widest group {widest:.1f} um")
    print(f"used spares {len(used)} in {used_groups} groups, free groups {len(groups) - used_groups}")

    if args.touched:
        absent = sorted(touched - set(routing))
        if absent:
            print(f"error: {len(absent)} touched nets not in {args.def_file}, first {absent[0]}")
            return 1
        bare = sorted(name for name, (paths, rects) in routing.items() if not paths and not rects)
        if bare:
            print(f"error: {len(bare)} touched nets with no wires, first {bare[0]}")
            return 1
        if not used:
            print(f"error: no used spare in {args.def_file}")
            return 1
        counts = {}
        for paths, _ in routing.values():
            for layer, _ in paths:
                counts[layer] = counts.get(layer, 0) + 1
        print(f"touched nets drawn {len(routing) - len(bare)} of {len(touched)}, wire segments "
              + ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)))
        uncoloured = sorted({layer for paths, rects in routing.values() for layer, _ in paths + rects} - WIRES)
        if uncoloured:
            print("error: touched nets have wires on layers with no colour: " + " ".join(uncoloured))
            return 1
    if args.mapping:
        mapped = mapped_spares(args.mapping)
        if not mapped:
            print(f"error: no spares in {args.mapping}")
            return 1
        if mapped - used:
            print(f"error: {len(mapped - used)} spares of the mapping not used in the layout: " + " ".join(sorted(mapped - used)))
            return 1
        extra = sorted(used - mapped)
        print(f"mapping names {len(mapped)} spares, all used; used beyond it {len(extra)}" + "".join(" " + name for name in extra))

    area = db.DBox(*die)
    zoom_area = None
    if args.zoom:
        if not used:
            print("error: no used spare to zoom on")
            return 1
        boxes = [outline(cells[name], sizes) for name in used]
        margin = args.zoom_margin
        zoom_area = db.DBox(min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
        # a tall box is widened and a wide one heightened so that the zoom stays near square
        grow = max(0.0, zoom_area.height() - zoom_area.width()) / 2
        zoom_area = zoom_area.enlarged(grow, 0)
        grow = max(0.0, 0.6 * zoom_area.width() - zoom_area.height()) / 2
        zoom_area = zoom_area.enlarged(0, grow)
        print(f"zoom {zoom_area.width():.1f} x {zoom_area.height():.1f} um at ({zoom_area.left:.1f}, {zoom_area.bottom:.1f})")
    draw(args.png, area, args.width, die, cells, sizes, groups, used, routing, zoom_area, False)
    if args.zoom:
        draw(args.zoom, zoom_area, args.zoom_width, die, cells, sizes, groups, used, routing, None, True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
