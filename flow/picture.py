#!/usr/bin/env python3
# Run as: openroad -python -no_init -exit flow/picture.py DATABASE PNG
import struct
import sys
import zlib

import odb

WIDTH = 900

# Flops keep their unit's name after synthesis, so they show where each unit was placed.
UNIT_COLOURS = [
    ("ahb_regs", (230, 159, 0)),
    ("core_control", (240, 228, 66)),
    ("stream_in", (240, 228, 66)),
    ("table_builder", (86, 180, 233)),
    ("bank_ring", (0, 114, 178)),
    ("bank_read", (0, 158, 115)),
    ("corner_unit", (213, 94, 0)),
    ("window_unit", (204, 121, 167)),
    ("stream_out", (255, 255, 255)),
]
LOGIC = (110, 110, 110)
MACRO = (60, 60, 90)
OUTLINE = (200, 200, 200)
SPARE = (0, 255, 0)
USED_SPARE = (255, 0, 255)
SPARE_MARGIN = 2.0
BACKGROUND = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def fill(box, colour, outline_only=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(WIDTH, x1)):
                if outline_only and y not in (y0, y1 - 1) and x not in (x0, x1 - 1):
                    continue
                offset = (y * WIDTH + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    def bbox(instance):
        box = instance.getBBox()
        return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            fill(bbox(instance), MACRO)
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller():
            continue
        colour = LOGIC
        if master.isSequential():
            name = instance.getName()
            for prefix, unit_colour in UNIT_COLOURS:
                if name.startswith(prefix):
                    colour = unit_colour
                    break
        fill(bbox(instance), colour)

    # Spare groups of an ECO, each framed with a margin so that it shows at this scale. A group with a cell on a
    # design net, not only on its own tie nets, is in use and gets a double frame in another colour.
    groups = {}
    used = set()
    for instance in block.getInsts():
        name = instance.getName()
        if name.startswith("spare_"):
            group = name.split("_")[1]
            groups.setdefault(group, []).append(instance.getBBox())
            for iterm in instance.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_"):
                    used.add(group)
    margin = int(SPARE_MARGIN * block.getDefUnits())
    for group, boxes in groups.items():
        frame = odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                         max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
        fill(frame, USED_SPARE if group in used else SPARE, outline_only=True)
        if group in used:
            wider = odb.Rect(frame.xMin() - margin, frame.yMin() - margin, frame.xMax() + margin, frame.yMax() + margin)
            fill(wider, USED_SPARE, outline_only=True)
    if used:
        print("picture: spare groups in use: " + " ".join("spare_" + group for group in sorted(used)))

    polygon = block.getDieAreaPolygon() if hasattr(block, "getDieAreaPolygon") else None
    points = list(polygon.getPoints()) if polygon is not None else []
    if len(points) >= 3:
        for index, point in enumerate(points):
            following = points[(index + 1) % len(points)]
            edge = odb.Rect(min(point.x(), following.x()), min(point.y(), following.y()),
                            max(point.x(), following.x()) + 1, max(point.y(), following.y()) + 1)
            fill(edge, OUTLINE)
    else:
        fill(die, OUTLINE, outline_only=True)

    write_png(png_path, WIDTH, height, pixels)
    print(f"picture: {png_path} {WIDTH} x {height}")


main()
