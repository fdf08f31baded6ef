"""Draw a placed or routed rtr database as a small PNG picture.

Run inside OpenROAD: openroad -exit -no_init -python scripts/layout_picture.py DATABASE.odb PICTURE.png
Standard cells are grey, SRAMs green, regions outlined in blue and pins red.
With --window X1 Y1 X2 Y2 (um) only that part is drawn, at --width pixels, with switch cells blue and antenna diodes
yellow, and --violations draws the markers of a
detailed routing report on top: Metal2 red, Metal3 yellow, Metal4 cyan, Metal5 magenta.
"""

import argparse
import re
import struct
import sys
import zlib

import odb

BACKGROUND = (16, 16, 16)
CELL = (150, 150, 150)
SWITCH = (90, 90, 160)
DIODE = (240, 200, 40)
MACRO = (110, 200, 90)
REGION = (80, 120, 230)
PIN = (230, 60, 60)
OUTLINE = (220, 220, 220)
VIOLATION = {"Metal2": (255, 40, 40), "Metal3": (250, 220, 40), "Metal4": (40, 220, 230), "Metal5": (230, 60, 230)}
OTHER_VIOLATION = (255, 255, 255)
SWITCH_CELL = re.compile(r"u_buffer/(entry|exit)_switch/")


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_violations(path):
    marker = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    found = []
    with open(path) as report:
        for line in report:
            match = marker.search(line)
            if match:
                found.append(tuple(float(v) for v in match.groups()[:4]) + (match.group(5),))
    if not found:
        raise SystemExit(f"no violation markers read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--width", type=int, default=600, help="pixels")
    parser.add_argument("--violations", help="detailed routing report (-output_drc)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        print(f"cannot read {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    if args.window:
        area = odb.Rect(*(int(round(v * dbu)) for v in args.window))
    width = args.width
    scale = width / area.dx()
    height = int(area.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def to_pixel(x, y):
        column = min(width - 1, max(0, int((x - area.xMin()) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - area.yMin()) * scale)))
        return column, row

    def visible(box):
        return box.xMax() >= area.xMin() and box.xMin() <= area.xMax() and box.yMax() >= area.yMin() and box.yMin() <= area.yMax()

    def fill(box, colour):
        if not visible(box):
            return
        left, top = to_pixel(box.xMin(), box.yMax())
        right, bottom = to_pixel(box.xMax(), box.yMin())
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:(row * width + right + 1) * 3] = bytes(colour) * (right - left + 1)

    def frame(box, colour):
        if not visible(box):
            return
        left, top = to_pixel(box.xMin(), box.yMax())
        right, bottom = to_pixel(box.xMax(), box.yMin())
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def dot(x, y, colour, radius):
        column, row = to_pixel(x, y)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                px = min(width - 1, max(0, column + dx))
                py = min(height - 1, max(0, row + dy))
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # cells, then macros on top; in a window the switch cells are blue, diodes yellow, and every cell is framed
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if args.window:
            if inst.getMaster().getType() == "CORE_ANTENNACELL":
                colour = DIODE
            elif SWITCH_CELL.match(inst.getName().replace("\\", "")):
                colour = SWITCH
            else:
                colour = CELL
            fill(box, colour)
            frame(box, BACKGROUND)
        else:
            fill(box, CELL)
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
                if visible(box):
                    dot((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, PIN, 1)
    if not args.window:
        frame(area, OUTLINE)

    # routing violations
    if args.violations:
        for x1, y1, x2, y2, layer in read_violations(args.violations):
            x, y = int((x1 + x2) / 2 * dbu), int((y1 + y2) / 2 * dbu)
            if area.xMin() <= x <= area.xMax() and area.yMin() <= y <= area.yMax():
                dot(x, y, VIOLATION.get(layer, OTHER_VIOLATION), 1)

    write_png(args.picture, pixels, width, height)
    print(f"wrote {args.picture}: {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
