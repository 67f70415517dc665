import re
import struct
import sys
import zlib

import numpy

definition, report, picture = sys.argv[1:4]
scale = 4

sizes = {}
for path in sys.argv[4:]:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def fill(x0, y0, x1, y1, colour):
    left, right = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
    bottom, top = int(y0 * scale), max(int(y1 * scale), int(y0 * scale) + 1)
    image[height - top:height - bottom, left:right] = colour


fill(0, 0, die[2], die[3], (40, 40, 40))
regions = re.search(r"REGIONS \d+ ;(.*?)END REGIONS", text, re.S)
if regions:
    for box in re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", regions.group(1)):
        fill(*[int(value) / units for value in box], (70, 70, 90))
for name, x, y, orientation in re.findall(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
    if name in sizes:
        macro_width, macro_height = sizes[name]
        if orientation in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        fill(int(x) / units, int(y) / units, int(x) / units + macro_width, int(y) / units + macro_height, (120, 160, 120))

cells = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read())
worst = max([int(cell[0]) for cell in cells], default=1)
for congestion, x0, y0, x1, y1 in cells:
    share = int(congestion) / worst
    fill(float(x0), float(y0), float(x1), float(y1), (255, int(220 * (1 - share)), 0))

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{picture}: {len(cells)} gcells over capacity, worst by {worst} tracks")
