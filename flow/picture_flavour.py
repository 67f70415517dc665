#!/usr/bin/env python3
"""Draws a routed layout's cells coloured by threshold flavour, with the cells that a swap stage
changed against its start in colours of their own.

Colours: unchanged LVT light grey, unchanged SLVT red, SLVT to LVT orange, LVT to RVT blue,
SLVT to RVT violet, other RVT green, macros dark grey. Fill, decap and tap cells are left out.
"""
import argparse
import re
import sys

import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COLOURS = {
    "L": 0xFFC8C8C8,
    "SL": 0xFFE02020,
    "SL>L": 0xFFFF9A00,
    "L>R": 0xFF1F5FE0,
    "SL>R": 0xFF9040C0,
    "R": 0xFF20A040,
    "macro": 0xFF505050,
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    units = 1000.0
    die = None
    cells = {}
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                match = COMPONENT.match(pending)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, float(x) / units, float(y) / units, orient)
                pending = ""
    if die is None or not cells:
        raise ValueError(f"no die area or components in {path}")
    return die, cells


def flavour(master):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_def")
    parser.add_argument("start_def")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = components(args.final_def)
    _, start = components(args.start_def)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = lay.PixelBuffer(args.width, height)
    image.fill(0xFFFFFFFF)
    counts = {}
    missing = 0
    for name, (master, x, y, orient) in cells.items():
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        if master not in sizes:
            missing += 1
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        now = flavour(master)
        if now is None:
            kind = "macro"
        else:
            before = flavour(start[name][0]) if name in start else now
            kind = now if before == now else f"{before}>{now}"
            if kind not in COLOURS:
                kind = now
        counts[kind] = counts.get(kind, 0) + 1
        colour = COLOURS[kind]
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - 1 - int((y + tall - die[1]) * scale)
        bottom = height - 1 - int((y - die[1]) * scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(args.width, right)):
                if kind == "macro" and image.pixel(column, row) != 0xFFFFFFFF:
                    continue
                image.set_pixel(column, row, colour)
    image.write_png(args.png)
    print("picture:", ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))
    if missing:
        print(f"error: {missing} cells of no known size")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
