# Layout picture of a database, cells coloured by unit (openroad -python)
import os
import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

colours = {
    "u_line_tracker": (214, 96, 77),
    "u_data_buffer": (90, 90, 90),
    "u_wdata_intake": (67, 147, 195),
    "u_link_tx": (116, 173, 209),
    "u_link_rx": (171, 217, 233),
    "u_merge": (253, 174, 97),
    "u_desc_intake": (102, 189, 99),
    "u_line_splitter": (166, 217, 106),
    "u_cpl_queue": (26, 152, 80),
    "u_clock_reset": (118, 42, 131),
}
other = (190, 190, 190)
macro = (60, 60, 60)
background = (255, 255, 255)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(background * width) for _ in range(height)]


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)


# Standard cells by unit, macros on top
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.isFiller() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = inst.getName()
    unit = name.split(".")[0].replace("\\", "")
    if name.startswith("clone_") or name.startswith("clkbuf") or unit not in colours:
        for prefix in colours:
            if prefix + "." in name:
                unit = prefix
                break
    fill(inst.getBBox(), colours.get(unit, other))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), macro)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"LAYOUT_PICTURE {picture} {width}x{height}")
