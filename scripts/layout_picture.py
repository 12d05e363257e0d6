# Placement picture of a database, cells coloured by the unit that holds them
#
# Run as: openroad -no_splash -python -exit scripts/layout_picture.py DATABASE PNG
#   [PIXELS_PER_UM] [CONGESTION_REPORT]
# With a global router's congestion report, every overflowing cell of the
# routing grid is painted yellow over the cells.

import re
import struct
import sys
import zlib

import odb

PALETTE = [
    ("orange", (230, 85, 13)), ("blue", (49, 130, 189)), ("green", (49, 163, 84)),
    ("purple", (117, 107, 177)), ("red", (222, 45, 38)), ("light orange", (253, 174, 107)),
    ("light blue", (107, 174, 214)), ("light green", (161, 217, 155)),
    ("lavender", (188, 189, 220)), ("dark grey", (99, 99, 99)), ("brown", (140, 86, 75)),
    ("pink", (227, 119, 194)),
]
OVERFLOW = (255, 230, 0)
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
congestion = sys.argv[4] if len(sys.argv) > 4 else None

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
units = {unit: PALETTE[rank][1] for rank, unit in enumerate(largest)}
names = {unit: PALETTE[rank][0] for rank, unit in enumerate(largest)}

for instance in cells:
    if instance.getMaster().isBlock():
        memory = instance.getMaster().getName().startswith("fake")
        fill(instance.getBBox(), MEMORY if memory else MACRO)
    else:
        fill(instance.getBBox(), units.get(unit_of(instance.getName()), OTHER))

overflowing = 0
if congestion:
    with open(congestion) as report:
        for line in report:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = (round(float(value) * units_per_um) for value in match.groups())
                fill(odb.Rect(x0, y0, x1, y1), OVERFLOW)
                overflowing += 1

for x in range(width):
    pixels[0][3 * x:3 * x + 3] = bytes(OUTLINE)
    pixels[height - 1][3 * x:3 * x + 3] = bytes(OUTLINE)
for y in range(height):
    pixels[y][0:3] = bytes(OUTLINE)
    pixels[y][3 * width - 3:3 * width] = bytes(OUTLINE)

write_png(picture_path, width, height, pixels)
print("key: SRAMs slate blue, hardened lanes charcoal, the other units light grey")
for unit in largest:
    print(f"key: {unit} {names[unit]}, {counts[unit]} cells")
if congestion:
    print(f"key: {overflowing} overflowing routing cells yellow")
print(f"wrote {picture_path}, {width} x {height} pixels")
