# ----------------------------------------------------------------------------
# picture.py
# Layout and congestion pictures of a checkpoint
# ----------------------------------------------------------------------------

import argparse
import struct
import zlib

import odb
import openroad

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
PIXELS = 1200

parser = argparse.ArgumentParser(description="Write a PNG picture of a placed or routed database.")
parser.add_argument("kind", choices=("layout", "congestion"))
parser.add_argument("database")
parser.add_argument("png")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.database)
block = design.getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# ============================================================================
# Layout
# ============================================================================

# The supply nets are hidden so that the cells show. Cells narrower than a
# pixel are not drawn, so a wide die is drawn at 0.2 um a pixel at most.
if args.kind == "layout":
    resolution = min(0.2, max(die.dx(), die.dy()) / dbu / PIXELS)
    design.evalTclString(
        f"save_image -resolution {resolution:.4f} "
        "-display_option {Nets/Power false} -display_option {Nets/Ground false} "
        f"{args.png}")
    raise SystemExit(0)

# ============================================================================
# Congestion
# ============================================================================

grid = block.getGCellGrid()
columns = list(grid.getGridX()) + [die.xMax()]
rows = list(grid.getGridY()) + [die.yMax()]
layers = {name: block.getDb().getTech().findLayer(name) for name in HORIZONTAL + VERTICAL}
layers = {name: layer for name, layer in layers.items()
          if layer is not None and layer.getRoutingLevel() <= block.getMaxRoutingLayer()}


def load(column, row, names):
    capacity = sum(grid.getCapacity(layers[name], column, row) for name in names if name in layers)
    usage = sum(grid.getUsage(layers[name], column, row) for name in names if name in layers)
    return usage / capacity if capacity else (1.0 if usage else 0.0)


# Colours run from dark blue at no load through green and yellow to red at
# full load. Overflowed gcells are white.
def colour(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.5, (0, 160, 60)), (0.8, (230, 210, 0)), (1.0, (220, 30, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


scale = PIXELS / max(die.dx(), die.dy())
width = max(1, round(die.dx() * scale))
height = max(1, round(die.dy() * scale))
image = [[(0, 0, 0)] * width for _ in range(height)]

for column in range(len(columns) - 1):
    x0 = round((columns[column] - die.xMin()) * scale)
    x1 = max(x0 + 1, round((columns[column + 1] - die.xMin()) * scale))
    for row in range(len(rows) - 1):
        ratio = max(load(column, row, HORIZONTAL), load(column, row, VERTICAL))
        y0 = round((rows[row] - die.yMin()) * scale)
        y1 = max(y0 + 1, round((rows[row + 1] - die.yMin()) * scale))
        pixel = colour(ratio)
        for y in range(y0, min(y1, height)):
            line = image[height - 1 - y]
            for x in range(x0, min(x1, width)):
                line[x] = pixel

# Block outlines in grey
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, x1 = [min(width - 1, round((value - die.xMin()) * scale)) for value in (box.xMin(), box.xMax())]
    y0, y1 = [min(height - 1, round((value - die.yMin()) * scale)) for value in (box.yMin(), box.yMax())]
    for x in range(x0, x1 + 1):
        image[height - 1 - y0][x] = image[height - 1 - y1][x] = (160, 160, 160)
    for y in range(y0, y1 + 1):
        image[height - 1 - y][x0] = image[height - 1 - y][x1] = (160, 160, 160)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"Congestion map {args.png}: {width} x {height} pixels, {len(columns) - 1} x {len(rows) - 1} gcells")
