# Wiring of the chosen nets from the spliced DEF into the patched database, which keeps everything a DEF cannot carry
# (dont_touch, supply rules, access points). Run as:
#   openroad -python -no_init -exit flow/held_merge.py PATCHED.odb SPLICED.def NETS OUTPUT.odb
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_nets import DefFile, HeldError, Net, read_names  # noqa: E402


def connections(net):
    pins = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
    pins += [("PIN", bterm.getName()) for bterm in net.getBTerms()]
    return sorted(pins)


def merge(database_path, def_path, names_path, output_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    technology = database.getTech()
    definition = DefFile(def_path)
    if (definition.design, definition.units) != (block.getName(), block.getDefUnits()):
        raise HeldError("%s is not a DEF of %s at %d units" % (def_path, block.getName(), block.getDefUnits()))
    statements = {statement.name: statement for statement in definition.statements("NETS")}

    shapes = 0
    names = read_names(names_path)
    for name in names:
        net = block.findNet(name)
        if net is None or net.isSpecial():
            raise HeldError("%s is no regular net of %s" % (name, database_path))
        if name not in statements:
            raise HeldError("%s is not in the NETS section of %s" % (name, def_path))
        statement = statements[name]
        parsed = Net(statement, "%s:%d" % (def_path, statement.first + 1))
        if sorted(pin[:2] for pin in parsed.pins) != connections(net):
            raise HeldError("net %s has other connections in %s" % (name, def_path))
        rule = net.getNonDefaultRule()
        if (rule.getName() if rule else None) != parsed.rule:
            raise HeldError("net %s has another non-default rule in %s" % (name, def_path))
        if not parsed.paths:
            raise HeldError("net %s has no wiring in %s" % (name, def_path))

        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        for path in parsed.paths:
            layer = technology.findLayer(path.layer)
            if layer is None:
                raise HeldError("net %s: no layer %s" % (name, path.layer))
            path_rule = None
            if path.taper_rule is not None:
                path_rule = block.findNonDefaultRule(path.taper_rule)
                if path_rule is None:
                    raise HeldError("net %s: no rule %s" % (name, path.taper_rule))
            elif not path.taper:
                path_rule = rule
            layer_rule = path_rule.getLayerRule(layer) if path_rule else None
            if layer_rule:
                encoder.newPath(layer, path.kind, layer_rule)
            else:
                encoder.newPath(layer, path.kind)
            point = None
            for index, element in enumerate(path.elements):
                if element[0] == "point":
                    if element[3] is None:
                        encoder.addPoint(element[1], element[2])
                    else:
                        encoder.addPoint(element[1], element[2], element[3])
                    point = element[1:3]
                elif element[0] == "via":
                    # OpenDB writes each via as a path of its own. A wire after a via inside a path would need the
                    # rule of the via's other layer, which the encoder is not given, so such paths are refused.
                    if layer_rule and any(later[0] == "point" for later in path.elements[index + 1:]):
                        raise HeldError("net %s: wire after via %s inside a path with a rule" % (name, element[1]))
                    via = technology.findVia(element[1])
                    if via is not None:
                        encoder.addTechVia(via)
                    else:
                        via = block.findVia(element[1])
                        if via is None:
                            raise HeldError("net %s: no via %s" % (name, element[1]))
                        encoder.addVia(via)
                else:
                    x1, y1, x2, y2 = element[1:]
                    encoder.addRect(x1 - point[0], y1 - point[1], x2 - point[0], y2 - point[1])
                shapes += 1
        encoder.end()

    odb.write_db(database, output_path)
    print("HELD MERGE %d nets, %d wiring elements into %s" % (len(names), shapes, output_path))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: held_merge.py PATCHED.odb SPLICED.def NETS OUTPUT.odb")
    try:
        merge(*sys.argv[1:5])
    except HeldError as error:
        sys.exit("HELD MERGE FAIL: %s" % error)


main()
