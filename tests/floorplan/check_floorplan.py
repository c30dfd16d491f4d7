import glob
import os
import re
import sys

import odb

# The frozen outline (README, Floorplan) and the utilization that it was sized for after routing. At the floorplan
# the netlist has no tree, repair or fill yet, so its share of the L core must lie below that and not far below.
FROZEN_WIDTH_UM = 339.12
FROZEN_HEIGHT_UM = 169.56
ROUTED_UTILIZATION = 52.0
FLOORPLAN_UTILIZATION_FLOOR = 40.0
TOP_LAYER = "M7"
CORE_CHAINS = 8

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures.append(item)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL input: {path} is missing")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def polygon_area(points):
    total = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        total += x * next_y - next_x * y
    return abs(total) / 2


def points_of(polygon):
    return [(point.getX(), point.getY()) for point in polygon.getPoints()]


# OUTLINE AND NOTCH
def outline(block):
    die = points_of(block.getDieAreaPolygon())
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    inner = [(x, y) for x, y in die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    return die, width, height, inner


def master_area(master):
    return master.getWidth() * master.getHeight()


def check_outline(block, dbu):
    die, width, height, inner = outline(block)
    report("outline aspect", width == 2 * height, f"die {width / dbu:.3f} x {height / dbu:.3f} um")
    frozen = width == round(FROZEN_WIDTH_UM * dbu) and height == round(FROZEN_HEIGHT_UM * dbu)
    report("outline frozen", frozen, f"die {width / dbu:.3f} x {height / dbu:.3f} um, frozen at "
           f"{FROZEN_WIDTH_UM:.3f} x {FROZEN_HEIGHT_UM:.3f} um")
    if len(inner) != 1:
        report("outline L", False, f"{len(die)} vertices, {len(inner)} inner corners")
        return None
    notch_x, notch_y = inner[0]
    passed = (notch_x == round(0.6 * width) and notch_y == round(0.5 * height)
              and polygon_area(die) == width * height - (width - notch_x) * (height - notch_y))
    report("outline L", passed, f"notch corner at ({notch_x / dbu:.3f}, {notch_y / dbu:.3f}) um, north-east")
    return width, height, notch_x, notch_y


def check_utilization(block, dbu):
    core = polygon_area(points_of(block.getCoreAreaPolygon()))
    used = sum(master_area(inst.getMaster()) for inst in block.getInsts())
    utilization = 100 * used / core
    passed = FLOORPLAN_UTILIZATION_FLOOR <= utilization <= ROUTED_UTILIZATION
    report("utilization at floorplan", passed,
           f"{utilization:.1f}% of the L core ({used / dbu ** 2:.0f} of {core / dbu ** 2:.0f} um2), "
           f"between {FLOORPLAN_UTILIZATION_FLOOR:.0f} and the routed aim of {ROUTED_UTILIZATION:.0f}")


def check_notch(block, dbu, geometry):
    width, height, notch_x, notch_y = geometry
    inside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() > notch_x and box.yMax() > notch_y:
            inside.append(inst.getName())
    report("notch empty", not inside, f"{len(inside)} instances in the notch {inside[:5]}")


# MACROS
def check_macros(block, dbu, geometry):
    width, height, notch_x, notch_y = geometry
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    report("macro count", len(macros) == 10, f"{len(macros)} fakeram_256x128")
    orients = [inst.getOrient() for inst in macros]
    expected = ["MY" if index % 2 == 0 else "R0" for index in range(len(macros))]
    report("macro orientation", orients == expected, f"west to east {' '.join(orients)}")
    outside = [inst.getName() for inst in macros
               if inst.getBBox().xMax() > notch_x or inst.getBBox().xMin() < 0
               or inst.getBBox().yMin() < 0 or inst.getBBox().yMax() > height]
    report("macros in west arm", not outside, f"{len(outside)} outside {outside}")
    gaps = [(macros[index + 1].getBBox().xMin() - macros[index].getBBox().xMax()) / dbu
            for index in range(len(macros) - 1)]
    channels = gaps[0::2]
    backs = gaps[1::2]
    passed = all(4.0 <= gap <= 6.0 for gap in channels) and all(0 <= gap <= 0.5 for gap in backs)
    report("macro channels", passed,
           f"pin channels {' '.join(f'{gap:.2f}' for gap in channels)} um, "
           f"back to back {' '.join(f'{gap:.2f}' for gap in backs)} um")
    return min((inst.getBBox().yMin() for inst in macros), default=height)


# PINS
def check_pins(block, dbu, geometry, macro_bottom):
    width, height, notch_x, notch_y = geometry
    sides = {
        "stream pins on the notch edge": (
            lambda name: name.startswith("s_axis_"),
            lambda box: box.xMax() == notch_x and notch_y <= box.yMin() and box.yMax() <= notch_y + height // 4,
            {"M4", "M6"}),
        "mask pins on the south edge": (
            lambda name: name.startswith("m_axis_"),
            lambda box: box.yMin() == 0 and box.xMin() >= notch_x,
            {"M5", "M7"}),
        "bus and scan pins on the west edge": (
            lambda name: name.startswith("h") or name.startswith("scan_"),
            lambda box: box.xMin() == 0 and box.yMax() <= macro_bottom,
            {"M4", "M6"}),
        "core clock and reset on the south edge": (
            lambda name: name in ("clk_core", "rst_core_n"),
            lambda box: box.yMin() == 0 and 0.35 * width <= box.xMin() <= 0.65 * width,
            {"M5", "M7"}),
    }
    claimed = set()
    for item, (select, placed, layers) in sides.items():
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND") or not select(name) or name in claimed:
                continue
            claimed.add(name)
            count += 1
            pins = bterm.getBPins()
            if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
                wrong.append(name)
                continue
            box = pins[0].getBoxes()[0]
            if not placed(box) or box.getTechLayer().getName() not in layers:
                wrong.append(name)
        report(item, count > 0 and not wrong, f"{count} pins, {len(wrong)} misplaced {wrong[:5]}")
    others = [bterm.getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in claimed]
    report("every pin on its side", not others, f"{len(others)} pins without a side {others[:5]}")


# SCAN CHAINS
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_port(net):
    for _ in range(64):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|CKINV|INV)", master):
            net = driver.findITerm("A").getNet()
        else:
            return ""
    return ""


def shift_loads(net):
    """Scan inputs and output ports reached from a net through buffers."""
    found = []
    nets = [net]
    while nets:
        net = nets.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.isOutputSignal():
                continue
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|HB)", master) and iterm.getMTerm().getName() == "A":
                nets.append(inst.findITerm("Y").getNet())
    return found


def d_fed_by(inst):
    nets = [inst.findITerm("QN").getNet()]
    for level in range(2):
        for iterm in nets[level].getITerms():
            load = iterm.getInst()
            if iterm.isOutputSignal() or load == inst:
                continue
            name = load.getMaster().getName()
            if name.startswith("SDFH") and iterm.getMTerm().getName() == "D":
                return load
            if re.match(r"(BUF|HB|INV)", name) and level == 0:
                nets.append(load.findITerm("Y").getNet())
        if len(nets) == level + 1:
            break
    return None


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    unscanned = [inst.getName() for inst in block.getInsts()
                 if re.match(r"DFF|DH|DL", inst.getMaster().getName())]
    on_chain = set()
    chains = []
    for index in range(CORE_CHAINS + 1):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            chains.append(None)
            continue
        members = []
        loads = shift_loads(bterm.getNet())
        while len(loads) == 1 and not isinstance(loads[0], str) and loads[0].getName() not in on_chain:
            members.append(loads[0])
            on_chain.add(loads[0].getName())
            loads = shift_loads(loads[0].findITerm("QN").getNet())
        ending = loads[0] if len(loads) == 1 and isinstance(loads[0], str) else None
        chains.append((members, ending))

    complete = [chain for chain in chains if chain and chain[1] == f"scan_out[{chains.index(chain)}]"]
    report("chain count", len(complete) == CORE_CHAINS + 1,
           f"{len(complete)} chains from scan_in[i] to scan_out[i], lengths "
           f"{' '.join(str(len(chain[0])) if chain else '-' for chain in chains)}")

    wrong = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        clocks = {clock_port(member.findITerm("CLK").getNet()) for member in chain[0]}
        expected = {"hclk"} if index == CORE_CHAINS else {"clk_core"}
        if clocks != expected:
            wrong.append(f"{index}:{'/'.join(sorted(clocks))}")
    report("chain domains", not wrong, f"chains 0 to {CORE_CHAINS - 1} on clk_core, {CORE_CHAINS} on hclk; wrong {wrong}")

    missing = sorted(set(flops) - on_chain)
    report("every scan flop on a chain", not missing, f"{len(on_chain)} of {len(flops)} stitched {missing[:5]}")
    print(f"INFO flops without scan (asynchronous reset): {len(unscanned)} {sorted(unscanned)}")

    broken = []
    for chain in chains:
        if not chain or not chain[0]:
            continue
        members = chain[0]
        if "stage_first" in members[-1].getName():
            broken.append(f"{members[-1].getName()} ends a chain")
        for position, member in enumerate(members[:-1]):
            if "stage_first" in member.getName() and members[position + 1] != d_fed_by(member):
                broken.append(f"{member.getName()} is followed by {members[position + 1].getName()}")
    report("synchronizer first stages", not broken, f"{len(broken)} faults {broken[:3]}")


# LAYERS
def check_layers(block, project):
    top = block.getDataBase().getTech().findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(box.getTechLayer().getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(layer.getName())
    report("no shape above M7", not high, f"layers above {TOP_LAYER}: {sorted(high)}")

    settings = []
    for path in sorted(glob.glob(os.path.join(project, "flow", "*"))) + [os.path.join(project, "Makefile")]:
        with open(path) as handle:
            text = handle.read()
        for pattern in (r"MAX_ROUTING_LAYER\s*\??:?=\s*(\S+)", r"-max_routing_layer\s+(\S+)",
                        r"set_routing_layers.*-signal\s+\S+-(\S+)"):
            for layer in re.findall(pattern, text):
                settings.append((os.path.basename(path), layer))
        for argument in re.findall(r"-(?:layers?|pins)\s+(\{[^}]*\}|\S+)", text):
            for layer in re.findall(r"\bM\d+\b", argument):
                settings.append((os.path.basename(path), layer))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "config.mk")
    with open(platform) as handle:
        default = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", handle.read()).group(1)
    if not any(re.search("ROUTING_LAYER", name + layer) for name, layer in settings):
        settings.append(("platform default", default))
    above = [f"{name}:{layer}" for name, layer in settings
             if not re.fullmatch(r"M[1-7]", layer)]
    report("flow settings up to M7", not above,
           f"{len(settings)} layer settings read, above {TOP_LAYER}: {above}; signal layer limit {default}")


def main():
    if len(sys.argv) < 2:
        print("FAIL input: give the build folder")
        sys.exit(2)
    build = sys.argv[1]
    project = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

    _, floorplan = load(os.path.join(build, "scan_swap.odb"))
    _, placed = load(os.path.join(build, "placed.odb"))
    dbu = placed.getDefUnits()

    geometry = check_outline(placed, dbu)
    if geometry is None:
        print("FAIL outline: no L found, later items skipped")
        sys.exit(1)
    check_utilization(floorplan, dbu)
    check_notch(placed, dbu, geometry)
    macro_bottom = check_macros(placed, dbu, geometry)
    check_pins(placed, dbu, geometry, macro_bottom)
    check_chains(placed)
    check_layers(placed, project)

    print(f"{'FAIL' if failures else 'PASS'} floorplan and scan: {len(failures)} items failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
