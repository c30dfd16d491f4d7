#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')
WIRING_TYPES = ("ROUTED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class HeldError(Exception):
    pass


def tokens_of(line, where):
    tokens = TOKEN.findall(line)
    for token in tokens:
        if token.startswith('"') and (len(token) < 2 or not token.endswith('"')):
            raise HeldError("%s: unterminated string" % where)
        if token.startswith("#"):
            raise HeldError("%s: comment inside a statement" % where)
    return tokens


def integer(token, where):
    if not re.fullmatch(r"-?\d+", token):
        raise HeldError("%s: %r is not an integer" % (where, token))
    return int(token)


def read_names(path):
    names = []
    seen = set()
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name:
                continue
            if len(name.split()) != 1:
                raise HeldError("%s:%d: one net name a line" % (path, number))
            if name in seen:
                raise HeldError("%s:%d: net %s is listed twice" % (path, number, name))
            seen.add(name)
            names.append(name)
    if not names:
        raise HeldError("%s: no net names" % path)
    return names


def branch_name(name):
    return name + "__branch"


def read_branches(path):
    # Net -> pins that take its branch: the new pins and one old pin that the branch starts from
    branches = {}
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise HeldError("%s:%d: want net, instance and pin" % (path, number))
            pins = branches.setdefault(fields[0], [])
            if tuple(fields[1:]) in pins:
                raise HeldError("%s:%d: pin listed twice" % (path, number))
            pins.append(tuple(fields[1:]))
    for name, pins in branches.items():
        if len(pins) < 2:
            raise HeldError("%s: net %s needs an old pin and a new one for its branch" % (path, name))
    return branches


# LEF

class Technology:
    def __init__(self):
        self.layers = {}  # name -> [order, type, width, spacing], in microns
        self.vias = {}  # name -> {layer: [rectangles in microns]}
        self.rules = {}  # name -> {layer: [width, spacing]}, in microns

    def read(self, path):
        # Property strings run over several lines, so the whole file is split at once.
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
        tokens = [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]
        self.tokens = tokens
        self.path = path
        position = 0
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
                return
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE",
                           "NOWIREEXTENSIONATPIN", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
                position = self.statement_end(position)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = self.block_end(position, keyword)
            elif keyword == "LAYER":
                position = self.read_layer(position)
            elif keyword == "VIA":
                position = self.read_via(position)
            elif keyword == "NONDEFAULTRULE":
                position = self.read_rule(position)
            elif keyword in ("VIARULE", "SITE", "MACRO"):
                position = self.block_end(position, tokens[position + 1])
            elif keyword == "WIREEXTENSION":
                raise HeldError("%s: WIREEXTENSION is not supported" % path)
            else:
                raise HeldError("%s: unparsed LEF statement %s" % (path, " ".join(tokens[position:position + 4])))

    def statement_end(self, position):
        try:
            return self.tokens.index(";", position) + 1
        except ValueError:
            raise HeldError("%s: unterminated statement %s" % (self.path, self.tokens[position]))

    def block_end(self, position, name):
        tokens = self.tokens
        for index in range(position + 1, len(tokens) - 1):
            if tokens[index] == "END" and tokens[index + 1] == name:
                return index + 2
        raise HeldError("%s: no END %s" % (self.path, name))

    def statements(self, position, name):
        # Statements of a block up to END name, each as its list of tokens
        tokens = self.tokens
        result = []
        while True:
            if position >= len(tokens):
                raise HeldError("%s: no END %s" % (self.path, name))
            if tokens[position] == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
                return result, position + 2
            end = self.statement_end(position)
            result.append(tokens[position:end - 1])
            position = end

    def read_layer(self, position):
        name = self.tokens[position + 1]
        statements, end = self.statements(position + 2, name)
        kind = None
        width = None
        spacing = None
        for statement in statements:
            if statement[0] == "TYPE":
                kind = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2:
                width = float(statement[1])
            elif statement[0] == "SPACING" and len(statement) == 2 and spacing is None:
                spacing = float(statement[1])
            elif statement[0] == "WIREEXTENSION":
                raise HeldError("%s: layer %s has a WIREEXTENSION, which is not supported" % (self.path, name))
        if kind is None:
            raise HeldError("%s: layer %s has no TYPE" % (self.path, name))
        if kind == "ROUTING" and width is None:
            raise HeldError("%s: routing layer %s has no WIDTH" % (self.path, name))
        self.layers[name] = [len(self.layers), kind, width, spacing]
        return end

    def read_via(self, position):
        name = self.tokens[position + 1]
        header_end = position + 2
        while self.tokens[header_end].upper() in ("DEFAULT", "GENERATED"):
            header_end += 1
        statements, end = self.statements(header_end, name)
        layers = {}
        layer = None
        for statement in statements:
            if statement[0] == "LAYER":
                layer = statement[1]
                layers.setdefault(layer, [])
            elif statement[0] == "RECT" and layer is not None and len(statement) == 5:
                layers[layer].append(tuple(float(value) for value in statement[1:]))
            elif statement[0] == "LAYERS":
                for name_of_layer in statement[1:4]:
                    layers.setdefault(name_of_layer, [])
            elif statement[0] not in ("RECT", "POLYGON", "RESISTANCE", "VIARULE", "CUTSIZE", "CUTSPACING",
                                      "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN", "PROPERTY", "FOREIGN"):
                raise HeldError("%s: unparsed statement %s in via %s" % (self.path, statement[0], name))
        self.vias[name] = layers
        return end

    def read_rule(self, position):
        tokens = self.tokens
        name = tokens[position + 1]
        position += 2
        widths = {}
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "LAYER":
                layer = tokens[position + 1]
                statements, position = self.statements(position + 2, layer)
                widths[layer] = [None, None]
                for statement in statements:
                    if statement[0] == "WIDTH":
                        widths[layer][0] = float(statement[1])
                    elif statement[0] == "SPACING":
                        widths[layer][1] = float(statement[1])
                    elif statement[0] in ("WIREEXTENSION", "DIAGWIDTH"):
                        raise HeldError("%s: rule %s has %s, which is not supported" % (self.path, name, statement[0]))
            elif tokens[position] == "VIA":
                position = self.block_end(position, tokens[position + 1])
            else:
                position = self.statement_end(position)
        self.rules[name] = widths
        return position + 2

    def routing_layer(self, name, where):
        layer = self.layers.get(name)
        if layer is None or layer[1] != "ROUTING":
            raise HeldError("%s: %s is not a routing layer of the LEF" % (where, name))
        return layer


# DEF

class Statement:
    def __init__(self, first, last, tokens):
        self.first = first  # line indices, inclusive
        self.last = last
        self.tokens = tokens  # without the leading '-' and the closing ';'
        self.name = tokens[0] if tokens else None


class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as handle:
            self.lines = handle.readlines()
        self.sections = {}
        self.units = None
        self.design = None
        open_section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if open_section is None:
                if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") \
                        and len(words) == 3 and words[2] == ";":
                    if words[0] in self.sections:
                        raise HeldError("%s:%d: second %s section" % (path, index + 1, words[0]))
                    open_section = [words[0], index, integer(words[1], "%s:%d" % (path, index + 1))]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = integer(words[3], "%s:%d" % (path, index + 1))
                elif words[0] == "DESIGN":
                    self.design = words[1]
            elif words == ["END", open_section[0]]:
                self.sections[open_section[0]] = (open_section[1], index, open_section[2])
                open_section = None
        if open_section is not None:
            raise HeldError("%s: section %s has no END" % (path, open_section[0]))
        if self.units is None or self.design is None:
            raise HeldError("%s: no DESIGN or UNITS statement" % path)
        if "NETS" not in self.sections:
            raise HeldError("%s: no NETS section" % path)
        self.cache = {}

    def statements(self, section):
        if section in self.cache:
            return self.cache[section]
        if section not in self.sections:
            self.cache[section] = []
            return []
        header, end, count = self.sections[section]
        result = []
        current = None
        for index in range(header + 1, end):
            where = "%s:%d" % (self.path, index + 1)
            tokens = tokens_of(self.lines[index], where)
            if not tokens:
                continue
            if current is None:
                if tokens[0] != "-":
                    raise HeldError("%s: unparsed %s statement: %s" % (where, section, self.lines[index].strip()[:80]))
                current = [index, []]
            elif "-" in tokens:
                raise HeldError("%s: statement of %s is not closed before the next one" % (where, section))
            if ";" in tokens[:-1]:
                raise HeldError("%s: text after ';' in %s" % (where, section))
            current[1].extend(tokens)
            if tokens[-1] == ";":
                result.append(Statement(current[0], index, current[1][1:-1]))
                current = None
        if current is not None:
            raise HeldError("%s: last statement of %s is not closed" % (self.path, section))
        if len(result) != count:
            raise HeldError("%s: %s says %d statements and holds %d" % (self.path, section, count, len(result)))
        self.cache[section] = result
        return result

    def vias(self, technology):
        # Via name -> (bottom layer, top layer, {layer: rectangles} or None for a via given by its rule)
        result = {}
        for statement in self.statements("VIAS"):
            where = "%s:%d" % (self.path, statement.first + 1)
            layers = set()
            rectangles = {}
            tokens = statement.tokens
            position = 1
            while position < len(tokens):
                if tokens[position] != "+":
                    raise HeldError("%s: unparsed via %s at %s" % (where, statement.name, tokens[position]))
                keyword = tokens[position + 1]
                if keyword == "LAYERS":
                    layers.update(tokens[position + 2:position + 5])
                elif keyword == "RECT":
                    values = tokens[position + 2:position + 11]
                    if len(values) != 9 or values[1::4] != ["(", "("] or values[4::4] != [")", ")"]:
                        raise HeldError("%s: unparsed RECT of via %s" % (where, statement.name))
                    layers.add(values[0])
                    rectangles.setdefault(values[0], []).append(
                        tuple(integer(value, where) for value in values[2:4] + values[6:8]))
                elif keyword == "POLYGON":
                    layers.add(tokens[position + 2])
                    rectangles = None
                elif keyword not in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                                     "PATTERN", "MASK"):
                    raise HeldError("%s: unparsed via %s option + %s" % (where, statement.name, keyword))
                position += 2
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
            if "VIARULE" in tokens:
                rectangles = None
            result[statement.name] = via_layers(layers, technology, where) + (rectangles,)
        return result

    def rules(self, technology):
        # Rule name -> {layer: [width, spacing]} in DEF units
        result = {}
        for statement in self.statements("NONDEFAULTRULES"):
            where = "%s:%d" % (self.path, statement.first + 1)
            widths = {}
            tokens = statement.tokens
            position = 1
            while position < len(tokens):
                if tokens[position] != "+":
                    raise HeldError("%s: unparsed rule %s at %s" % (where, statement.name, tokens[position]))
                keyword = tokens[position + 1]
                position += 2
                if keyword == "LAYER":
                    layer = tokens[position]
                    technology.routing_layer(layer, where)
                    widths[layer] = [None, None]
                    position += 1
                    while position < len(tokens) and tokens[position] != "+":
                        if tokens[position] in ("WIDTH", "SPACING"):
                            widths[layer][tokens[position] == "SPACING"] = integer(tokens[position + 1], where)
                        elif tokens[position] in ("WIREEXT", "DIAGWIDTH"):
                            raise HeldError("%s: rule %s has %s, which is not supported" %
                                            (where, statement.name, tokens[position]))
                        else:
                            raise HeldError("%s: unparsed rule %s at %s" % (where, statement.name, tokens[position]))
                        position += 2
                elif keyword in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                    while position < len(tokens) and tokens[position] != "+":
                        position += 1
                else:
                    raise HeldError("%s: unparsed rule %s option + %s" % (where, statement.name, keyword))
            result[statement.name] = widths
        return result


def via_layers(layers, technology, where):
    routing = []
    for name in layers:
        layer = technology.layers.get(name)
        if layer is None:
            raise HeldError("%s: via layer %s is not in the LEF" % (where, name))
        if layer[1] == "ROUTING":
            routing.append((layer[0], name))
    if len(routing) != 2:
        raise HeldError("%s: a via needs two routing layers, found %s" % (where, sorted(layers)))
    return tuple(name for _, name in sorted(routing))


# NETS STATEMENTS

class Path:
    def __init__(self, kind, layer):
        self.kind = kind  # ROUTED, FIXED or COVER
        self.layer = layer
        self.taper = False
        self.taper_rule = None
        self.elements = []  # ("point", x, y, ext or None), ("via", name), ("rect", x1, y1, x2, y2)


class Net:
    def __init__(self, statement, where):
        tokens = statement.tokens
        self.name = statement.name
        self.where = where
        if self.name == "MUSTJOIN":
            raise HeldError("%s: MUSTJOIN nets are not supported" % where)
        self.pins = []
        self.options = []  # (keyword, value) in file order, wiring left out
        self.rule = None
        self.paths = []
        position = 1
        while position < len(tokens) and tokens[position] == "(":
            try:
                close = tokens.index(")", position)
            except ValueError:
                raise HeldError("%s: unclosed connection in net %s" % (where, self.name))
            inside = tokens[position + 1:close]
            if len(inside) != 2 and inside[2:] != ["+", "SYNTHESIZED"]:
                raise HeldError("%s: unparsed connection ( %s ) in net %s" % (where, " ".join(inside), self.name))
            self.pins.append(tuple(inside))
            position = close + 1
        while position < len(tokens):
            if tokens[position] != "+" or position + 1 >= len(tokens):
                raise HeldError("%s: unparsed net %s at %s" %
                                (where, self.name, " ".join(tokens[position:position + 3])))
            keyword = tokens[position + 1]
            if keyword in WIRING_TYPES:
                position = self.read_wiring(tokens, position + 2, keyword)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                if position + 2 >= len(tokens):
                    raise HeldError("%s: net %s option + %s has no value" % (where, self.name, keyword))
                value = tokens[position + 2]
                if keyword == "NONDEFAULTRULE":
                    self.rule = value
                self.options.append((keyword, value))
                position += 3
            else:
                raise HeldError("%s: net %s option + %s is not supported" % (where, self.name, keyword))

    def read_wiring(self, tokens, position, kind):
        where = "%s (net %s)" % (self.where, self.name)
        while True:
            if position >= len(tokens):
                raise HeldError("%s: wiring ends without a layer" % where)
            path = Path(kind, tokens[position])
            position += 1
            if position < len(tokens) and tokens[position] == "TAPER":
                path.taper = True
                position += 1
            elif position < len(tokens) and tokens[position] == "TAPERRULE":
                path.taper_rule = tokens[position + 1]
                position += 2
            last = None
            while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                token = tokens[position]
                if token == "(":
                    close = position + 1
                    while close < len(tokens) and tokens[close] != ")":
                        close += 1
                    values = tokens[position + 1:close]
                    if close == len(tokens) or len(values) not in (2, 3):
                        raise HeldError("%s: unparsed point ( %s" % (where, " ".join(values[:4])))
                    if values[0] == "*" or values[1] == "*":
                        if last is None:
                            raise HeldError("%s: '*' in the first point of a path" % where)
                    x = last[0] if values[0] == "*" else integer(values[0], where)
                    y = last[1] if values[1] == "*" else integer(values[1], where)
                    ext = integer(values[2], where) if len(values) == 3 else None
                    last = (x, y)
                    path.elements.append(("point", x, y, ext))
                    position = close + 1
                elif token == "RECT":
                    values = tokens[position + 1:position + 7]
                    if len(values) != 6 or values[0] != "(" or values[5] != ")" or last is None:
                        raise HeldError("%s: unparsed RECT %s" % (where, " ".join(values)))
                    deltas = [integer(value, where) for value in values[1:5]]
                    path.elements.append(("rect", last[0] + deltas[0], last[1] + deltas[1],
                                          last[0] + deltas[2], last[1] + deltas[3]))
                    position += 7
                elif token in ("VIRTUAL", "MASK", "STYLE") or token in ORIENTATIONS or token.startswith('"'):
                    raise HeldError("%s: %s in wiring is not supported" % (where, token))
                else:
                    if last is None:
                        raise HeldError("%s: via %s before any point" % (where, token))
                    path.elements.append(("via", token))
                    position += 1
            if not path.elements or path.elements[0][0] != "point":
                raise HeldError("%s: a path on %s does not start with a point" % (where, path.layer))
            self.paths.append(path)
            if position >= len(tokens) or tokens[position] == "+":
                return position
            position += 1

    def connection_text(self):
        return " ".join("( %s )" % " ".join(pin) for pin in self.pins)


class Shapes:
    # Wiring of one net as special wiring: segments, vias and patches
    def __init__(self, net, technology, rules, vias):
        self.segments = []  # (kind, layer, width, (x1, y1, ext1), (x2, y2, ext2))
        self.vias = []  # (kind, layer, x, y, name)
        self.rects = []  # (kind, layer, x1, y1, x2, y2)
        where = "%s (net %s)" % (net.where, net.name)
        if net.rule is not None and net.rule not in rules:
            raise HeldError("%s: rule %s is in no NONDEFAULTRULES section or LEF" % (where, net.rule))
        for path in net.paths:
            layer = path.layer
            if path.taper:
                rule = None
            elif path.taper_rule is not None:
                if path.taper_rule not in rules:
                    raise HeldError("%s: taper rule %s is not known" % (where, path.taper_rule))
                rule = rules[path.taper_rule]
            elif net.rule is not None:
                rule = rules[net.rule]
            else:
                rule = None
            previous = None  # (x, y, ext)
            for index, element in enumerate(path.elements):
                width = self.width(layer, rule, technology, where)
                if element[0] == "point":
                    x, y, ext = element[1:]
                    if previous is not None:
                        if previous[0] != x and previous[1] != y:
                            raise HeldError("%s: diagonal segment on %s" % (where, layer))
                        if (previous[0], previous[1]) == (x, y):
                            raise HeldError("%s: zero-length segment on %s at ( %d %d )" % (where, layer, x, y))
                        if width % 2:
                            raise HeldError("%s: odd width %d on %s" % (where, width, layer))
                        start = previous if previous[2] is not None else (previous[0], previous[1], width // 2)
                        end = (x, y, ext if ext is not None else width // 2)
                        self.segments.append((path.kind, layer, width, start, end))
                    previous = (x, y, ext)
                elif element[0] == "via":
                    name = element[1]
                    if name not in vias:
                        raise HeldError("%s: via %s is in neither the VIAS section nor the LEF" % (where, name))
                    bottom, top = vias[name][:2]
                    if layer not in (bottom, top):
                        raise HeldError("%s: via %s does not touch %s" % (where, name, layer))
                    self.vias.append((path.kind, layer, previous[0], previous[1], name))
                    # DEF gives no rule for the extension of a wire end before a via inside a path.
                    if previous[2] is not None and any(later[0] == "point" for later in path.elements[index + 1:]):
                        raise HeldError("%s: extension before via %s inside a path" % (where, name))
                    layer = top if layer == bottom else bottom
                    previous = (previous[0], previous[1], None)
                else:
                    x1, y1, x2, y2 = element[1:]
                    self.rects.append((path.kind, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    @staticmethod
    def width(layer, rule, technology, where):
        default = technology.routing_layer(layer, where)[2]
        if rule is not None and rule.get(layer, [None])[0] is not None:
            return rule[layer][0]
        return round(default * technology.units)

    def metal(self, vias, where):
        # Rectangles of every routing layer: (layer, x1, y1, x2, y2)
        result = []
        for _, layer, width, start, end in self.segments:
            (x1, y1, ext1), (x2, y2, ext2) = sorted([start, end])
            half = width // 2
            if y1 == y2:
                result.append((layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half))
            else:
                result.append((layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2))
        for _, _, x, y, name in self.vias:
            bottom, top, rectangles = vias[name]
            if rectangles is None:
                raise HeldError("%s: no shapes known for via %s" % (where, name))
            for layer in (bottom, top):
                for x1, y1, x2, y2 in rectangles.get(layer, ()):
                    result.append((layer, x + x1, y + y1, x + x2, y + y2))
        result += [rect[1:] for rect in self.rects]
        return result

    def special_text(self, net):
        lines = [("    - %s %s" % (net.name, net.connection_text())).rstrip()]
        for keyword, value in net.options:
            if keyword == "USE":
                lines[0] += " + USE %s" % value
        kind = None
        for segment_kind, layer, width, start, end in self.segments:
            lines.append("      %s %s %d ( %d %d %d ) ( %d %d %d )" % (
                "NEW" if kind == segment_kind else "+ %s" % segment_kind, layer, width, *start, *end))
            kind = segment_kind
        for via_kind, layer, x, y, name in self.vias:
            lines.append("      %s %s 0 ( %d %d ) %s" % ("NEW" if kind == via_kind else "+ %s" % via_kind,
                                                        layer, x, y, name))
            kind = via_kind
        for _, layer, x1, y1, x2, y2 in self.rects:
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
        for keyword, value in net.options:
            if keyword in ("SOURCE", "WEIGHT"):
                lines.append("      + %s %s" % (keyword, value))
        lines[-1] += " ;"
        return "".join(line + "\n" for line in lines)


def read_technology(paths, definition):
    technology = Technology()
    for path in paths:
        technology.read(path)
    technology.units = definition.units

    def units(value):
        return None if value is None else round(value * definition.units)
    rules = {name: {layer: [units(value) for value in values] for layer, values in layers.items()}
             for name, layers in technology.rules.items()}
    rules.update(definition.rules(technology))
    vias = {}
    for name, layers in technology.vias.items():
        rectangles = {layer: [tuple(units(value) for value in rectangle) for rectangle in rectangles]
                      for layer, rectangles in layers.items()}
        vias[name] = via_layers(layers, technology, technology.path) + (rectangles,)
    vias.update(definition.vias(technology))
    return technology, rules, vias


# HOLD

# The router sees held nets without their non-default rule. Shapes one unit wide on a net of their own, placed
# (rule spacing - layer spacing - 1) from the metal of each held net with a rule, keep new wiring at the rule's
# spacing. They exist in the scratch DEF only. The lowest routing layer is left out, where they would cover pins.
KEEPOUT = "held_rule_keepout"


def rule_keepout(rectangles, rule, technology):
    lowest = min(layer[0] for layer in technology.layers.values() if layer[1] == "ROUTING")
    result = []
    for layer, x1, y1, x2, y2 in rectangles:
        order, _, _, default = technology.layers[layer]
        spacing = rule.get(layer, [None, None])[1]
        if order == lowest or spacing is None or default is None:
            continue
        gap = spacing - round(default * technology.units) - 1
        if gap < 0:
            continue
        result += [(layer, x1 - gap - 1, y1 - gap - 1, x1 - gap, y2 + gap + 1),
                   (layer, x2 + gap, y1 - gap - 1, x2 + gap + 1, y2 + gap + 1),
                   (layer, x1 - gap, y1 - gap - 1, x2 + gap, y1 - gap),
                   (layer, x1 - gap, y2 + gap, x2 + gap, y2 + gap + 1)]
    return result


def hold(arguments):
    definition = DefFile(arguments.def_file)
    technology, rules, vias = read_technology(arguments.lef, definition)
    chosen = read_names(arguments.nets)
    statements = definition.statements("NETS")
    nets = {}
    for statement in statements:
        nets[statement.name] = statement
    missing = [name for name in chosen if name not in nets]
    if missing:
        raise HeldError("nets not in the NETS section of %s: %s" % (arguments.def_file, " ".join(missing[:10])))
    chosen = set(chosen)
    branches = read_branches(arguments.branch) if arguments.branch else {}
    if set(branches) & chosen:
        raise HeldError("nets both routed again and branched: %s" % " ".join(sorted(set(branches) & chosen)[:10]))
    for name in branches:
        if name not in nets:
            raise HeldError("branched net %s is not in the NETS section of %s" % (name, arguments.def_file))
        if branch_name(name) in nets:
            raise HeldError("%s: a net is named %s" % (arguments.def_file, branch_name(name)))
    special = {statement.name for statement in definition.statements("SPECIALNETS")}

    held = []
    keepout = []
    regular = []
    stripped = 0
    for statement in statements:
        net = Net(statement, "%s:%d" % (definition.path, statement.first + 1))
        if net.name in branches:
            # The branch pins join a net of their own in the scratch DEF, and the rest is held with its wiring.
            if not net.paths:
                raise HeldError("%s: branched net %s has no wiring" % (net.where, net.name))
            moved = branches[net.name]
            missing = [pin for pin in moved if pin not in net.pins]
            if missing:
                raise HeldError("%s: net %s has no pin %s" % (net.where, net.name, " ".join(missing[0])))
            if net.rule is not None:
                raise HeldError("%s: branched net %s has rule %s, which is not supported" % (net.where, net.name, net.rule))
            shapes = Shapes(net, technology, rules, vias)
            net.pins = [pin for pin in net.pins if pin not in moved]
            held.append(shapes.special_text(net))
            options = "".join(" + %s %s" % option for option in net.options)
            regular.append("    - %s %s%s ;\n" % (branch_name(net.name), " ".join("( %s )" % " ".join(pin) for pin in moved),
                                                 options))
        elif net.name in chosen:
            stripped += bool(net.paths)
            options = "".join(" + %s %s" % option for option in net.options)
            regular.append("    - %s %s%s ;\n" % (net.name, net.connection_text(), options))
        elif net.paths:
            if net.name in special:
                raise HeldError("%s: net %s is in SPECIALNETS too" % (net.where, net.name))
            shapes = Shapes(net, technology, rules, vias)
            held.append(shapes.special_text(net))
            if net.rule is not None:
                keepout += rule_keepout(shapes.metal(vias, net.where), rules[net.rule], technology)
        elif len(net.pins) > 1:
            raise HeldError("%s: net %s has %d connections and no wiring, and is not listed" %
                            (net.where, net.name, len(net.pins)))
        else:
            regular.append("".join(definition.lines[statement.first:statement.last + 1]))

    if keepout:
        if KEEPOUT in nets or KEEPOUT in special:
            raise HeldError("%s: a net is named %s" % (definition.path, KEEPOUT))
        held.append("    - %s + USE SIGNAL\n%s ;\n" % (KEEPOUT, "\n".join(
            "      + RECT %s ( %d %d ) ( %d %d )" % rectangle for rectangle in keepout)))

    lines = definition.lines
    nets_header, nets_end, _ = definition.sections["NETS"]
    output = []
    if "SPECIALNETS" in definition.sections:
        special_header, special_end, special_count = definition.sections["SPECIALNETS"]
        if special_header > nets_header:
            raise HeldError("%s: SPECIALNETS comes after NETS" % definition.path)
        definition.statements("SPECIALNETS")
        output += lines[:special_header]
        output.append("SPECIALNETS %d ;\n" % (special_count + len(held)))
        output += lines[special_header + 1:special_end]
        output += held
        output += lines[special_end:nets_header]
    else:
        output += lines[:nets_header]
        output.append("SPECIALNETS %d ;\n" % len(held))
        output += held
        output.append("END SPECIALNETS\n")
    output.append("NETS %d ;\n" % len(regular))
    output += regular
    output += lines[nets_end:]
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(output)
    print("HELD %d nets held as special wiring, %d routed again (%d had wiring, taken off), %d branched, "
          "%d kept without wiring, %d keep-out shapes" % (len(held) - bool(keepout), len(chosen), stripped,
                                                         len(branches), len(regular) - len(chosen) - len(branches),
                                                         len(keepout)))


# SPLICE

def wiring_start(definition, statement):
    # Index of the first wiring line of a statement, or None; wiring must start its own line
    for index in range(statement.first, statement.last + 1):
        tokens = definition.lines[index].split()
        for position in range(len(tokens) - 1):
            if tokens[position] == "+" and tokens[position + 1] in WIRING_TYPES + ("NOSHIELD",):
                if position != 0:
                    raise HeldError("%s:%d: wiring of %s does not start a line" %
                                    (definition.path, index + 1, statement.name))
                return index
    return None


def section_text(definition, section):
    # Pins of held nets come back marked + SPECIAL, which is all that may differ.
    if section not in definition.sections:
        return None
    header, end, _ = definition.sections[section]
    return sorted(" ".join(line.split()).replace(" + SPECIAL", "") for line in definition.lines[header:end])


def splice(arguments):
    patched = DefFile(arguments.patched)
    routed = DefFile(arguments.routed)
    chosen = read_names(arguments.nets)
    if (patched.design, patched.units) != (routed.design, routed.units):
        raise HeldError("%s and %s differ in DESIGN or UNITS" % (patched.path, routed.path))

    # The scratch session must have moved no cell and no pin.
    for section in ("COMPONENTS", "PINS"):
        if section_text(patched, section) != section_text(routed, section):
            raise HeldError("%s of %s differ from %s" % (section, routed.path, patched.path))

    patched_nets = {statement.name: statement for statement in patched.statements("NETS")}
    routed_nets = {statement.name: statement for statement in routed.statements("NETS")}
    patched_vias = {statement.name: statement.tokens for statement in patched.statements("VIAS")}
    routed_vias = {statement.name: statement.tokens for statement in routed.statements("VIAS")}
    replacements = {}
    for name in chosen:
        if name not in patched_nets or name not in routed_nets:
            raise HeldError("net %s is not in the NETS section of both DEF files" % name)
        old = patched_nets[name]
        new = routed_nets[name]
        old_net = Net(old, "%s:%d" % (patched.path, old.first + 1))
        new_net = Net(new, "%s:%d" % (routed.path, new.first + 1))
        if sorted(old_net.pins) != sorted(new_net.pins) or old_net.options != new_net.options:
            raise HeldError("net %s has other connections or options in %s" % (name, routed.path))
        if not new_net.paths:
            raise HeldError("net %s has no wiring in %s" % (name, routed.path))
        for path in new_net.paths:
            for element in path.elements:
                if element[0] == "via" and element[1] in routed_vias \
                        and routed_vias[element[1]] != patched_vias.get(element[1]):
                    raise HeldError("net %s uses via %s, which %s does not define the same way" %
                                    (name, element[1], patched.path))
        new_start = wiring_start(routed, new)
        if new_start is None or new_start == new.first:
            raise HeldError("%s:%d: wiring of %s does not follow its connections" % (routed.path, new.first + 1, name))
        # Options after the wiring would need a place in the patched statement.
        tail = Net(Statement(0, 0, [name] + tokens_of("".join(routed.lines[new_start:new.last + 1]), name)[:-1]),
                   routed.path)
        if tail.options:
            raise HeldError("%s: net %s has options after its wiring" % (routed.path, name))
        old_start = wiring_start(patched, old)
        if old_start is None:
            header = patched.lines[old.first:old.last + 1]
            match = re.fullmatch(r"(.*\S) ;(\r?\n)", header[-1], re.S)
            if match is None:
                raise HeldError("%s:%d: net %s does not end in ' ;'" % (patched.path, old.last + 1, name))
            header = header[:-1] + [match.group(1) + match.group(2)]
        else:
            header = patched.lines[old.first:old_start]
        replacements[old.first] = (old.last, header + routed.lines[new_start:new.last + 1])

    # A branched net keeps its own wiring and takes its branch net's wiring after it.
    branches = read_branches(arguments.branch) if arguments.branch else {}
    for name, pins in branches.items():
        branch = branch_name(name)
        if name in chosen:
            raise HeldError("net %s is both routed again and branched" % name)
        if name not in patched_nets or branch not in routed_nets:
            raise HeldError("net %s or its branch %s is missing from the DEF files" % (name, branch))
        old = patched_nets[name]
        new = routed_nets[branch]
        old_net = Net(old, "%s:%d" % (patched.path, old.first + 1))
        new_net = Net(new, "%s:%d" % (routed.path, new.first + 1))
        if sorted(new_net.pins) != sorted(pins) or any(pin not in old_net.pins for pin in pins):
            raise HeldError("branch %s has other connections in %s" % (branch, routed.path))
        if not new_net.paths or not old_net.paths:
            raise HeldError("net %s or its branch has no wiring" % name)
        new_start = wiring_start(routed, new)
        old_start = wiring_start(patched, old)
        if new_start is None or old_start is None:
            raise HeldError("wiring of %s or %s does not start a line" % (name, branch))
        tail = Net(Statement(0, 0, [name] + tokens_of("".join(patched.lines[old_start:old.last + 1]), name)[:-1]),
                   patched.path)
        if tail.options:
            raise HeldError("%s: net %s has options after its wiring" % (patched.path, name))
        body = patched.lines[old.first:old.last + 1]
        match = re.fullmatch(r"(.*\S) +;(\r?\n)", body[-1], re.S)
        if match is None:
            raise HeldError("%s:%d: net %s does not end in ' ;'" % (patched.path, old.last + 1, name))
        body = body[:-1] + [match.group(1) + match.group(2)]
        added = routed.lines[new_start:new.last + 1]
        first = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", "NEW ", added[0], count=1)
        if first == added[0] or not first.lstrip().startswith("NEW "):
            raise HeldError("%s:%d: branch %s does not start with a wiring type" % (routed.path, new_start + 1, branch))
        replacements[old.first] = (old.last, body + [first] + added[1:])

    output = []
    index = 0
    while index < len(patched.lines):
        if index in replacements:
            last, lines = replacements[index]
            output += lines
            index = last + 1
        else:
            output.append(patched.lines[index])
            index += 1
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(output)
    print("SPLICE %d nets take their wiring from %s, %d of them as a branch" % (len(replacements), routed.path,
                                                                              len(branches)))


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    hold_parser = modes.add_parser("hold")
    hold_parser.add_argument("--lef", action="append", required=True)
    hold_parser.add_argument("--branch", help="nets that keep their wiring and gain a branch: net, instance, pin")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("nets")
    hold_parser.add_argument("output")
    splice_parser = modes.add_parser("splice")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("nets")
    splice_parser.add_argument("output")
    splice_parser.add_argument("--branch", help="nets that keep their wiring and gain a branch: net, instance, pin")
    arguments = parser.parse_args()
    try:
        hold(arguments) if arguments.mode == "hold" else splice(arguments)
    except HeldError as error:
        sys.exit("HELD FAIL: %s" % error)


if __name__ == "__main__":
    main()
