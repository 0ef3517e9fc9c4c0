# LAYOUT_DB=... LAYOUT_IMAGE=... openroad -python -exit scripts/layout_image.py
import os
import struct
import zlib

import odb

database, image = os.environ["LAYOUT_DB"], os.environ["LAYOUT_IMAGE"]
width = 1200
colours = {"macro": (70, 70, 90), "flop": (214, 120, 40), "cell": (120, 160, 210),
           "pin": (200, 30, 30), "core": (235, 235, 235), "die": (255, 255, 255)}

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[colours["die"]] * width for _ in range(height)]


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale) + grow)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


fill(block.getCoreArea(), colours["core"])
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.getType() == "CORE_WELLTAP":
        continue
    if master.isBlock():
        kind = "macro"
    elif master.getName().startswith("SDF"):
        kind = "flop"
    else:
        kind = "cell"
    fill(inst.getBBox(), colours[kind])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        fill(pin.getBBox(), colours["pin"], grow=1)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout image: {image}, {width} x {height}")
