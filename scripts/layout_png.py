# Draws a placed or routed database as a small PNG: cells coloured by unit, macros and blocks outlined
import struct
import sys
import zlib

import odb

database_path, image_path = sys.argv[1], sys.argv[2]
width_pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 640

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width_pixels / die.dx()
height_pixels = int(die.dy() * scale) + 1
image = [[(255, 255, 255)] * width_pixels for _ in range(height_pixels)]

unit_colours = [
    ("u_parse", (66, 133, 244)), ("u_copy", (219, 68, 55)), ("u_window", (244, 180, 0)),
    ("u_drain", (15, 157, 88)), ("u_intake", (171, 71, 188)), ("u_fetch", (0, 172, 193)),
    ("u_collect", (255, 112, 67)), ("u_ctl", (124, 179, 66)), ("u_slice", (120, 144, 156)),
]


def colour_of(name):
    for prefix, colour in unit_colours:
        if prefix in name:
            return colour
    return (189, 189, 189)


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height_pixels)):
        row = image[height_pixels - 1 - y]
        for x in range(max(x0, 0), min(x1, width_pixels)):
            if not outline or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                row[x] = colour


# Standard cells first, then macros and blocks on top
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if master.isFiller() or master.getName().startswith("TAPCELL"):
        continue
    fill(instance.getBBox(), colour_of(instance.getName()))
for instance in macros:
    box = instance.getBBox()
    name = instance.getName()
    if instance.getMaster().getName().startswith("fake"):
        fill(box, (97, 97, 97))
    else:
        fill(box, (236, 239, 241))
        fill(box, (55, 71, 79), outline=True)
fill(die, (0, 0, 0), outline=True)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_pixels, height_pixels, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{image_path}: {width_pixels} x {height_pixels}")
