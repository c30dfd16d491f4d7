import re
import sys


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if match is None:
        raise SystemExit("COMPARE: no %s section" % section)
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement:
            if not statement.startswith("- "):
                raise SystemExit("COMPARE: unparsed %s statement: %s" % (section, statement[:80]))
            yield statement[2:]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[fields[0]] = (fields[1], place.groups() if place else None)
    nets = {}
    for statement in statements(text, "NETS"):
        head, _, rest = statement.partition("+")
        name = head.split()[0]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        routing = " ".join(rest.split())
        nets[name] = (pins, routing)
    return cells, nets


def paths(routing):
    # A net that keeps every path of its old wiring and gains pins has been given a branch.
    return [path.strip() for path in re.split(r"(?:^|\s)(?:NEW|ROUTED|FIXED|COVER|NOSHIELD)\s", routing) if path.strip()]


def main(before_path, after_path, report_path):
    before_cells, before_nets = read_def(before_path)
    after_cells, after_nets = read_def(after_path)
    lines = []
    counts = {}

    def note(kind, text):
        counts[kind] = counts.get(kind, 0) + 1
        lines.append("%s %s" % (kind, text))

    # CELLS
    # Fill is counted apart, since the stage takes it out and puts it back.
    def is_fill(master):
        return master.startswith("FILLER")

    for name, (master, place) in sorted(after_cells.items()):
        if name not in before_cells:
            if is_fill(master):
                counts["fill new"] = counts.get("fill new", 0) + 1
            else:
                note("new", "%s %s" % (name, master))
            continue
        old_master, old_place = before_cells[name]
        if old_master != master:
            note("resized", "%s %s -> %s" % (name, old_master, master))
        elif old_place != place:
            note("fill moved" if is_fill(master) else "moved", "%s %s -> %s" % (name, old_place, place))
    for name, (master, _) in sorted(before_cells.items()):
        if name not in after_cells:
            if is_fill(master):
                counts["fill removed"] = counts.get("fill removed", 0) + 1
            else:
                note("removed", "%s %s" % (name, master))

    # NETS
    for name, (pins, routing) in sorted(after_nets.items()):
        if name not in before_nets:
            note("net new", name)
            continue
        old_pins, old_routing = before_nets[name]
        if old_pins != pins and old_routing and set(paths(old_routing)) <= set(paths(routing)):
            note("net branched", name)
        elif old_pins != pins:
            note("net reconnected", name)
        elif old_routing != routing:
            note("net rerouted", name)
    for name in sorted(before_nets):
        if name not in after_nets:
            note("net removed", name)

    summary = ", ".join("%d %s" % (counts[kind], kind) for kind in sorted(counts)) or "no change"
    with open(report_path, "w") as report:
        report.write("COMPARE %s -> %s: %d -> %d cells, %d -> %d nets\n" % (
            before_path, after_path, len(before_cells), len(after_cells), len(before_nets), len(after_nets)))
        report.write("COMPARE %s\n" % summary)
        report.write("\n".join(lines) + "\n")
    print("COMPARE %d -> %d cells, %d -> %d nets: %s" % (
        len(before_cells), len(after_cells), len(before_nets), len(after_nets), summary))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: compare_def.py BEFORE.def AFTER.def REPORT")
    main(*sys.argv[1:])
