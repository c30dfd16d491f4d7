# Run as: openroad -python -no_init -exit tests/pins/pin_map.py DATABASE
import collections
import os
import re
import sys

import odb

INTERFACES = [
    ("s_axis", r"s_axis_"),
    ("m_axis", r"m_axis_"),
    ("clk_core, rst_core_n", r"(clk_core|rst_core_n)$"),
    ("hclk, hresetn", r"(hclk|hresetn)$"),
    ("AHB-Lite", r"(hsel|haddr|htrans|hwrite|hsize|hready|hwdata|hrdata|hreadyout|hresp)\b"),
    ("scan", r"scan_"),
]
SUPPLY_LAYER = "M7"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{title:<{width}}" for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        fail(f"no database given or found ({' '.join(sys.argv[1:])})")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{sys.argv[1]} holds no block")
    dbu = block.getDefUnits()

    # OUTLINE
    die = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(die) > 1 and die[0] == die[-1]:
        die.pop()
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    inner = [(x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(die) != 6 or len(inner) != 1:
        fail(f"the outline is not an L: {len(die)} corners")
    width, height = xs[-1], ys[-1]
    notch_x, notch_y = inner[0]
    print(f"Outline: L of {width / dbu:.2f} x {height / dbu:.2f} um bounding box, "
          f"{(width * height - (width - notch_x) * (height - notch_y)) / dbu ** 2:.0f} um2")
    print(f"Notch: north-east, x > {notch_x / dbu:.2f} um and y > {notch_y / dbu:.2f} um "
          f"({(width - notch_x) / dbu:.2f} x {(height - notch_y) / dbu:.2f} um)")
    print("Corners: " + " ".join(f"({x / dbu:.2f}, {y / dbu:.2f})" for x, y in die))

    # SIGNAL PINS
    def edge_of(box):
        if box.xMin() == 0:
            return "west", box.yMin(), box.yMax()
        if box.yMin() == 0:
            return "south", box.xMin(), box.xMax()
        if box.xMax() == notch_x and box.yMin() >= notch_y:
            return "notch, vertical", box.yMin(), box.yMax()
        if box.yMax() == notch_y and box.xMin() >= notch_x:
            return "notch, horizontal", box.xMin(), box.xMax()
        if box.xMax() == width:
            return "east", box.yMin(), box.yMax()
        if box.yMax() == height:
            return "north", box.xMin(), box.xMax()
        return None

    groups = collections.OrderedDict()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        interface = next((label for label, pattern in INTERFACES if re.match(pattern, name)), None)
        if interface is None:
            fail(f"pin {name} belongs to no interface")
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
        for box in boxes:
            found = edge_of(box)
            if found is None:
                fail(f"pin {name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) lies on no edge")
            edge, low, high = found
            entry = groups.setdefault((interface, edge), {"layers": set(), "names": set(), "low": low, "high": high})
            entry["layers"].add(box.getTechLayer().getName())
            entry["names"].add(name)
            entry["low"] = min(entry["low"], low)
            entry["high"] = max(entry["high"], high)
    rows = []
    for label, _ in INTERFACES:
        keys = [key for key in groups if key[0] == label]
        if not keys:
            fail(f"no pin of {label}")
        for key in keys:
            entry = groups[key]
            rows.append([label, key[1], " ".join(sorted(entry["layers"])), len(entry["names"]),
                         f"{entry['low'] / dbu:.2f} to {entry['high'] / dbu:.2f}"])
    print()
    print("Signal pins, with the span along the edge in um (y on vertical edges, x on horizontal ones)")
    print(table(["interface", "edge", "layers", "pins", "span"], rows))

    # SUPPLY PINS
    rows = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail(f"no net {net_name}")
        boxes = [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getName() == SUPPLY_LAYER]
        if not boxes:
            fail(f"{net_name} has no pin on {SUPPLY_LAYER}")
        centres = sorted({(box.xMin() + box.xMax()) // 2 for box in boxes})
        steps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else 0
        strap_widths = sorted({box.xMax() - box.xMin() for box in boxes})
        lengths = sorted({(box.yMin(), box.yMax()) for box in boxes})
        rows.append([net_name, SUPPLY_LAYER, len(centres), f"{centres[0] / dbu:.3f}", f"{centres[-1] / dbu:.3f}",
                     f"{pitch / dbu:.2f}", " ".join(f"{value / dbu:.3f}" for value in strap_widths),
                     ", ".join(f"{low / dbu:.2f} to {high / dbu:.2f}" for low, high in lengths)])
    print()
    print("Supply pins, vertical straps, x of the centre line and y extents in um")
    print(table(["net", "layer", "straps", "first x", "last x", "pitch", "width", "y extents"], rows))
    print("PIN MAP PASS")


main()
