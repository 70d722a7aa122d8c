# =============================================================================
# layout_picture.py
# Placement picture of the block, coloured by unit
# =============================================================================
#
# openroad -python -exit scripts/layout_picture.py DATABASE PICTURE.png [PREFIXES]
#
# PREFIXES, a comma-separated list of cell name prefixes, marks those cells in
# magenta with a ring 3 um out (the cells of an ECO).

import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 4

UNIT_COLOURS = {
    "u_cli_intake":  (230, 159, 0),
    "u_transcoder":  (213, 94, 0),
    "u_sb_builder":  (204, 121, 167),
    "u_pkt_intake":  (86, 180, 233),
    "u_framer":      (0, 114, 178),
    "u_wr_ctrl":     (0, 158, 115),
    "u_rabuf":       (120, 190, 90),
    "u_rd_ctrl":     (240, 228, 66),
    "u_formatter":   (170, 120, 40),
    "u_regs":        (150, 150, 220),
    "u_clkgen":      (220, 0, 0),
    "u_rst_core":    (220, 0, 0),
    "u_rst_half":    (220, 0, 0),
    "u_rst_quarter": (220, 0, 0),
}
OTHER_COLOUR = (200, 200, 200)
MACRO_COLOUR = (90, 90, 90)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)
MARK_COLOUR = (230, 0, 230)
MARK_RING_UM = 3


def unit_of(name):
    # Flat names keep the hierarchy as "u_unit." or "u_unit/" prefixes
    for separator in (".", "/"):
        head = name.split(separator, 1)[0]
        if head in UNIT_COLOURS:
            return UNIT_COLOURS[head]
    return OTHER_COLOUR


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if len(sys.argv) not in (3, 4):
    sys.exit("usage: layout_picture.py DATABASE PICTURE.png [PREFIXES]")
mark_prefixes = tuple(p for p in sys.argv[3].split(",") if p) if len(sys.argv) == 4 else ()

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

width = int(die.dx() / units * PIXELS_PER_UM) + 1
height = int(die.dy() / units * PIXELS_PER_UM) + 1
image = [[BACKGROUND] * width for _ in range(height)]


def fill(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) / units * PIXELS_PER_UM)
    x1 = int((box.xMax() - die.xMin()) / units * PIXELS_PER_UM)
    y0 = int((box.yMin() - die.yMin()) / units * PIXELS_PER_UM)
    y1 = int((box.yMax() - die.yMin()) / units * PIXELS_PER_UM)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = image[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            if not outline or y in (y0, y1) or x in (x0, x1):
                row[x] = colour


# Cells by unit, macros on top
placed = 0
for instance in block.getInsts():
    master = instance.getMaster()
    if not instance.isPlaced() or master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE"):
        continue
    fill(instance.getBBox(), unit_of(instance.getName()))
    placed += 1

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), MACRO_COLOUR)

fill(core, CORE_EDGE, outline=True)

# Marked cells on top, each with a ring
marked = 0
for instance in block.getInsts():
    if not mark_prefixes or not instance.getName().startswith(mark_prefixes) or not instance.isPlaced():
        continue
    box = instance.getBBox()
    fill(box, MARK_COLOUR)
    ring = odb.Rect(box.xMin() - MARK_RING_UM * units, box.yMin() - MARK_RING_UM * units,
                    box.xMax() + MARK_RING_UM * units, box.yMax() + MARK_RING_UM * units)
    fill(ring, MARK_COLOUR, outline=True)
    marked += 1
if mark_prefixes and marked == 0:
    sys.exit("layout_picture: no cell named " + ", ".join(mark_prefixes) + "... in " + sys.argv[1])

if placed == 0:
    sys.exit("layout_picture: no placed standard cell in " + sys.argv[1])

write_png(sys.argv[2], width, height, [[value for pixel in row for value in pixel] for row in image])
print(f"layout_picture: {placed} cells, {marked} marked, {width} x {height} pixels, {sys.argv[2]}")
