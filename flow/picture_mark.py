import sys

import klayout.lay as lay

picture, boxes = sys.argv[1:]
image = lay.PixelBuffer.read_png(picture)
width = image.width()
height = image.height()
cells = []
for line in open(boxes):
    words = line.split()
    if words[0] == "area":
        left, bottom, right, top = map(float, words[1:5])
    else:
        cells.append(tuple(map(float, words[2:6])))

scale = width / (right - left)
red = 0xFFFF2020


def column(x):
    return min(width - 1, max(0, int((x - left) * scale)))


def row(y):
    return min(height - 1, max(0, int(height - 1 - (y - bottom) * scale)))


# a cell narrower than the smallest mark is outlined by a mark of that size around its middle
smallest = 5
for x0, y0, x1, y1 in cells:
    first, last = column(x0), column(x1)
    high, low = row(y1), row(y0)
    if last - first < smallest:
        middle = (first + last) // 2
        first, last = max(0, middle - smallest // 2), min(width - 1, middle + smallest // 2)
    if low - high < smallest:
        middle = (high + low) // 2
        high, low = max(0, middle - smallest // 2), min(height - 1, middle + smallest // 2)
    for thick in range(2):
        for x in range(first, last + 1):
            image.set_pixel(x, max(0, high - thick), red)
            image.set_pixel(x, min(height - 1, low + thick), red)
        for y in range(high, low + 1):
            image.set_pixel(max(0, first - thick), y, red)
            image.set_pixel(min(width - 1, last + thick), y, red)
image.write_png(picture)
print(f"{len(cells)} cells marked on {picture}")
