import os
import struct
import zlib

import numpy
import odb

# colours by unit, taken from the first level of the instance name
colours = {
    "u_extract": (230, 159, 0),
    "u_chest": (213, 94, 0),
    "u_cov_acc": (204, 121, 167),
    "u_former": (0, 114, 178),
    "u_bcast": (86, 180, 233),
    "u_lane": (0, 158, 115),
    "u_select": (240, 228, 66),
    "u_arbiter": (120, 80, 40),
    "u_report": (120, 80, 40),
    "u_regs": (90, 90, 160),
    "u_ring": (90, 90, 160),
    "u_llr": (200, 30, 30),
}
other = (170, 170, 170)
memory = (60, 60, 60)

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["MAP_ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = 1600
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height - y1:height - y0, x0:x1] = colour


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), memory)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    top = inst.getName().replace("\\", "").split("/")[0].split(".")[0].split("[")[0]
    paint(inst.getBBox(), colours.get(top, other))

# the fences
for region in block.getRegions():
    for box in region.getBoundaries():
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = int((box.xMax() - die.xMin()) * scale)
        y0 = height - int((box.yMax() - die.yMin()) * scale)
        y1 = height - int((box.yMin() - die.yMin()) * scale)
        image[y0:y1, [x0, x1 - 1]] = 0
        image[[y0, y1 - 1], x0:x1] = 0

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["MAP_PNG"], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
