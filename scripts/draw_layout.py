"""Layout picture.

Macros in blue with their pin edge in red, cell density in green (filler
cells left out), ports in yellow and, on a routed database, the clock wires
on M5 and M6 in white.
"""

import os
import struct
import sys
import zlib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_shapes import path_shapes  # noqa: E402

PIXELS_PER_UM = 2.0
BACKGROUND = (24, 24, 32)
CORE = (44, 44, 56)
MACRO = (70, 110, 190)
PIN_EDGE = (230, 80, 60)
PORT = (250, 210, 60)
TRUNK = (240, 240, 250)
TRUNK_LAYERS = ("M5", "M6")


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.read_db(odb.dbDatabase.create(), source)
    if db is None:
        raise SystemExit(f"draw_layout: cannot read {source}")
    block = db.getChip().getBlock()
    scale = PIXELS_PER_UM / block.getDefUnits()
    die = block.getDieArea()
    width = int((die.xMax() - die.xMin()) * scale) + 1
    height = int((die.yMax() - die.yMin()) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0, x1 = int(box[0] * scale), max(int(box[0] * scale) + 1, int(box[2] * scale))
        y0, y1 = int(box[1] * scale), max(int(box[1] * scale) + 1, int(box[3] * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    # Draw the core
    core = block.getCoreArea()
    fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), CORE)

    # Shade each pixel by the cell area on it
    density = [0.0] * (width * height)
    pixel_area = (1.0 / scale) ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = min(width - 1, int((box.xMin() + box.xMax()) / 2 * scale))
        y = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale))
        density[(height - 1 - y) * width + x] += box.getDX() * box.getDY() / pixel_area
    for index, value in enumerate(density):
        if value > 0:
            level = min(1.0, value)
            pixels[3 * index:3 * index + 3] = bytes((int(40 + 60 * level), int(60 + 180 * level), int(50 + 60 * level)))

    # Draw the macros with their pin edge
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO)
        edge = box.xMin() if inst.getOrient() in ("R0", "MX") else box.xMax() - int(1 / scale)
        fill((edge, box.yMin(), edge + int(1 / scale), box.yMax()), PIN_EDGE)

    # Draw the clock wires on the trunk layers, where the database is routed
    trunk_segments = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() != "CLOCK" or wire is None:
            continue
        for layer, shape in path_shapes(wire):
            if shape.isVia() or layer.getName() not in TRUNK_LAYERS:
                continue
            fill((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), TRUNK)
            trunk_segments += 1

    # Mark the ports
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grow = int(1 / scale)
                fill((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), PORT)

    write_png(target, width, height, pixels)
    print(f"draw_layout: wrote {target} ({width} x {height}), {trunk_segments} clock segments on {' and '.join(TRUNK_LAYERS)}")


main()
