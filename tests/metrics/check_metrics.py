# Run as: openroad -python -no_init -exit tests/metrics/check_metrics.py DATABASE [--floorplan]
import os
import re
import sys

import odb

SLVT_LIMIT = 35.0
# The frozen outline was sized for 52% of the L core after routing. At the floorplan the netlist has no tree,
# repair or fill yet, so it must lie below that and not far below.
ROUTED_UTILIZATION = 52.0
ROUTED_TOLERANCE = 2.0
FLOORPLAN_UTILIZATION_FLOOR = 40.0

# Taps stay out of the cell count but count as used area. Fill and decap count in neither.
TAP = re.compile(r"^TAPCELL_")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def polygon_area(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    total = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        total += x * next_y - next_x * y
    return abs(total) / 2


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    at_floorplan = "--floorplan" in sys.argv[1:]
    if len(arguments) != 1 or not os.path.isfile(arguments[0]):
        print(f"FAIL metrics: no database given or found ({' '.join(sys.argv[1:])})")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments[0])
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL metrics: {arguments[0]} holds no block")
        return 1
    dbu = block.getDefUnits()

    # CELLS BY FLAVOR
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    unknown = []
    used = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            used["macros"] += area
        elif TAP.match(name):
            used["taps"] += area
        elif FILL.match(name):
            continue
        else:
            used["cells"] += area
            flavor = FLAVOR.search(name)
            if flavor is None:
                unknown.append(name)
            else:
                counts[FLAVOR_NAMES[flavor.group(1)]] += 1

    failures = 0
    if unknown:
        print(f"FAIL cells: {len(unknown)} cells of no known threshold flavor, first {sorted(set(unknown))[:5]}")
        failures += 1
    cells = sum(counts.values())
    if cells == 0:
        print("FAIL cells: no standard cells found")
        return 1

    share = 100.0 * counts["SLVT"] / cells
    print("| flavor | cells | share |")
    print("|---|---|---|")
    for flavor in ("SLVT", "LVT", "RVT"):
        print(f"| {flavor} | {counts[flavor]} | {100.0 * counts[flavor] / cells:.1f}% |")
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {share:.1f}% of {cells} cells, limit {SLVT_LIMIT:.0f}%")
    failures += 0 if passed else 1

    # UTILIZATION OF THE L
    core = polygon_area(block.getCoreAreaPolygon())
    if core == 0:
        print("FAIL utilization: the core area is empty")
        return 1
    total = sum(used.values())
    utilization = 100.0 * total / core
    detail = (f"{utilization:.1f}% of the L core ({total / dbu ** 2:.0f} of {core / dbu ** 2:.0f} um2: cells "
              f"{used['cells'] / dbu ** 2:.0f}, taps {used['taps'] / dbu ** 2:.0f}, macros {used['macros'] / dbu ** 2:.0f})")
    if at_floorplan:
        passed = FLOORPLAN_UTILIZATION_FLOOR <= utilization <= ROUTED_UTILIZATION
        print(f"{'PASS' if passed else 'FAIL'} utilization at the floorplan: {detail}, "
              f"between {FLOORPLAN_UTILIZATION_FLOOR:.0f} and the routed aim of {ROUTED_UTILIZATION:.0f}")
    else:
        passed = abs(utilization - ROUTED_UTILIZATION) <= ROUTED_TOLERANCE
        print(f"{'PASS' if passed else 'FAIL'} utilization after routing: {detail}, "
              f"aim {ROUTED_UTILIZATION:.0f} +- {ROUTED_TOLERANCE:.0f}")
    failures += 0 if passed else 1

    print(f"METRICS {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


sys.exit(main())
