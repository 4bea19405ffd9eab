# ----------------------------------------------------------------------------
# layout_png.py    Small placement picture from a database
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/layout_png.py DATABASE.odb OUT.png [WIDTH [MARKED]]
# MARKED is a file of instance names, one a line, drawn in orange.

import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
out_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
marked_path = sys.argv[4] if len(sys.argv) > 4 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

# ============================================================================
# Raster
# ============================================================================

background = (255, 255, 255)
pixels = [[list(background) for _ in range(width)] for _ in range(height)]
cell_area = [[0.0] * width for _ in range(height)]


def bounds(instance):
    box = instance.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    return max(x0, 0), min(x1, width - 1), max(y0, 0), min(y1, height - 1)


def fill(box, colour, frame=None):
    x0, x1, y0, y1 = pixel_box(box)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            edge = frame and (x in (x0, x1) or y in (y0, y1))
            row[x] = list(frame if edge else colour)


# Standard-cell density
pixel_area = (1.0 / scale / unit) ** 2
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    box = bounds(instance)
    x0, _, y0, _ = pixel_box(box)
    x0 = min(x0, width - 1)
    y0 = min(y0, height - 1)
    cell_area[height - 1 - y0][x0] += box.dx() * box.dy() / unit / unit

for y in range(height):
    for x in range(width):
        density = min(cell_area[y][x] / pixel_area, 1.0)
        if density > 0:
            shade = int(235 - 175 * density)
            pixels[y][x] = [shade, shade, 120 + int(shade / 2)]

# Placement blockages (keep-out)
for blockage in block.getBlockages():
    fill(bounds(blockage), (250, 205, 205), (200, 40, 40))

# Macros
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(bounds(instance), (90, 130, 210), (20, 40, 110))

# Marked cells, such as those of an ECO
if marked_path:
    with open(marked_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    for name in names:
        instance = block.findInst(name)
        if instance is None:
            sys.exit(f"layout_png: no instance {name} in {database_path}")
        x0, x1, y0, y1 = pixel_box(bounds(instance))
        for y in range(max(y0 - 1, 0), min(y1 + 1, height - 1) + 1):
            for x in range(max(x0 - 1, 0), min(x1 + 1, width - 1) + 1):
                pixels[height - 1 - y][x] = [240, 120, 0]

# Die outline
for x in range(width):
    pixels[0][x] = [0, 0, 0]
    pixels[height - 1][x] = [0, 0, 0]
for y in range(height):
    pixels[y][0] = [0, 0, 0]
    pixels[y][width - 1] = [0, 0, 0]

# ============================================================================
# PNG
# ============================================================================

raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"wrote {out_path} ({width} x {height})")
