# ============================================================================
# layout_png.py : small PNG of a placed or routed database
# ============================================================================
#
# openroad -python -exit scripts/layout_png.py DB.odb OUT.png [WIDTH]

import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# Cell density in bins of 8 x 8 pixels
bin_size = 8
density = [[0.0] * (width // bin_size + 1) for _ in range(height // bin_size + 1)]
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    column = min(width - 1, int(((box.xMin() + box.xMax()) // 2 - die.xMin()) * scale))
    row = min(height - 1, int((die.yMax() - (box.yMin() + box.yMax()) // 2) * scale))
    density[row // bin_size][column // bin_size] += box.getDX() * box.getDY() / (units * units)

bin_area = (bin_size * die.dx() / width / units) ** 2

# Colours
image = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        fill = min(1.0, density[row // bin_size][column // bin_size] / bin_area)
        if fill > 0:
            shade = int(230 - 190 * fill)
            image[row][column] = (shade, shade, min(255, shade + 20))
for box in macros:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    for row in range(max(0, y0), min(height, y1)):
        for column in range(max(0, x0), min(width, x1)):
            edge = row in (y0, y1 - 1) or column in (x0, x1 - 1)
            image[row][column] = (20, 40, 120) if edge else (90, 130, 200)

# Die outline
for column in range(width):
    image[0][column] = image[height - 1][column] = (0, 0, 0)
for row in range(height):
    image[row][0] = image[row][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(sys.argv[2], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
