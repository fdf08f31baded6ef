"""Draw a placed or routed rtr database as a small PNG picture.

Run inside OpenROAD: openroad -exit -no_init -python scripts/layout_picture.py DATABASE.odb PICTURE.png
Standard cells are grey, SRAMs green, regions outlined in blue and pins red.
"""

import struct
import sys
import zlib

import odb

WIDTH = 600

BACKGROUND = (16, 16, 16)
CELL = (150, 150, 150)
MACRO = (110, 200, 90)
REGION = (80, 120, 230)
PIN = (230, 60, 60)
OUTLINE = (220, 220, 220)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: layout_picture.py DATABASE.odb PICTURE.png")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        print(f"cannot read {sys.argv[1]}")
        return 1
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def to_pixel(x, y):
        column = min(WIDTH - 1, max(0, int((x - die.xMin()) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die.yMin()) * scale)))
        return column, row

    def fill(box, colour):
        left, top = to_pixel(box.xMin(), box.yMax())
        right, bottom = to_pixel(box.xMax(), box.yMin())
        for row in range(top, bottom + 1):
            start = (row * WIDTH + left) * 3
            pixels[start:(row * WIDTH + right + 1) * 3] = bytes(colour) * (right - left + 1)

    def frame(box, colour):
        left, top = to_pixel(box.xMin(), box.yMax())
        right, bottom = to_pixel(box.xMax(), box.yMin())
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)

    # cells, then macros on top
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        fill(inst.getBBox(), CELL)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)

    # regions and pins
    for region in block.getRegions():
        for box in region.getBoundaries():
            frame(box, REGION)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                column, row = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        x = min(WIDTH - 1, max(0, column + dx))
                        y = min(height - 1, max(0, row + dy))
                        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(PIN)
    frame(die, OUTLINE)

    write_png(sys.argv[2], pixels, WIDTH, height)
    print(f"wrote {sys.argv[2]}: {WIDTH} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
