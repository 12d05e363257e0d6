# Placement picture of a database, cells coloured by the unit that holds them
#
# Run as: openroad -no_splash -python -exit scripts/layout_picture.py DATABASE PNG [PIXELS_PER_UM]

import struct
import sys
import zlib

import odb

PALETTE = [
    (230, 85, 13), (49, 130, 189), (49, 163, 84), (117, 107, 177), (222, 45, 38),
    (253, 174, 107), (107, 174, 214), (161, 217, 155), (188, 189, 220), (99, 99, 99),
    (140, 86, 75), (227, 119, 194),
]
MACRO = (60, 60, 60)
MEMORY = (120, 120, 170)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
OTHER = (200, 200, 200)


def unit_of(name):
    first = name.split("/")[0]
    if first.startswith("u_") or first.startswith("g_"):
        return first
    return "top glue"


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


database_path, picture_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units_per_um * scale) + 1
height = int(die.dy() / units_per_um * scale) + 1
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) / units_per_um * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units_per_um * scale))
    y0 = int((box.yMin() - die.yMin()) / units_per_um * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units_per_um * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)


# the largest units get their own colour, the rest share a light grey
cells = [instance for instance in block.getInsts()
         if instance.isPlaced() and not instance.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
counts = {}
for instance in cells:
    if not instance.getMaster().isBlock():
        unit = unit_of(instance.getName())
        counts[unit] = counts.get(unit, 0) + 1
largest = sorted(counts, key=counts.get, reverse=True)[:len(PALETTE)]
units = {unit: PALETTE[rank] for rank, unit in enumerate(largest)}

for instance in cells:
    if instance.getMaster().isBlock():
        memory = instance.getMaster().getName().startswith("fake")
        fill(instance.getBBox(), MEMORY if memory else MACRO)
    else:
        fill(instance.getBBox(), units.get(unit_of(instance.getName()), OTHER))

for x in range(width):
    pixels[0][3 * x:3 * x + 3] = bytes(OUTLINE)
    pixels[height - 1][3 * x:3 * x + 3] = bytes(OUTLINE)
for y in range(height):
    pixels[y][0:3] = bytes(OUTLINE)
    pixels[y][3 * width - 3:3 * width] = bytes(OUTLINE)

write_png(picture_path, width, height, pixels)
for unit in largest:
    print(f"{unit}: {counts[unit]} cells, rgb{units[unit]}")
print(f"wrote {picture_path}, {width} x {height} pixels")
