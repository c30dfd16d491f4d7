# The cone of each changed output bit and of each new register is traced back through the combinational cells of
# the resynthesized netlist to its leaves: a kept cut net (where the old logic stays in place), a register or macro
# output, an input port, a revision tie cell or a constant. flow/eco1.tcl sources the result.
import argparse
import glob
import gzip
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"ECO1 CONE FAIL: {message}")


# LIBERTY PIN DIRECTIONS
def pin_directions(library_dir):
    directions = {}
    files = glob.glob(os.path.join(library_dir, "*_TT_*.lib*")) + glob.glob(os.path.join(library_dir, "fakeram_*.lib"))
    if not files:
        fail(f"no Liberty files in {library_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        stream = tokens(open(path).read())
        position = 0

        def take(expected=None):
            nonlocal position
            token = stream[position]
            position += 1
            if expected is not None and token != expected:
                fail(f"{path}: expected {expected!r} and read {token!r} near token {position}")
            return token

        def bits():
            token = take()
            if token == "{":
                result = []
                while True:
                    result.extend(bits())
                    separator = take()
                    if separator == "}":
                        return result
                    if separator != ",":
                        fail(f"{path}: unparsed concatenation at {separator!r}")
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = name_of(token)
            if stream[position] == "[":
                take("[")
                high = int(take())
                low = high
                if stream[position] == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            if name in self.widths and self.widths[name] is not None:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        take("module")
        take()
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if stream[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = name_of(take())
                    self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
                    separator = take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = bits()
                take("=")
                right = bits()
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = token
                instance = name_of(take())
                take("(")
                pins = {}
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if stream[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = bits()
                    take(")")
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[instance] = (master, {pin: net for pin, net in pins.items()})

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                fail(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# CONE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", required=True, help="regular expression of the kept nets where the cone stops")
    parser.add_argument("--register", action="append", default=[], help="new register, by instance name")
    parser.add_argument("--port", action="append", default=[], help="output port bus whose changed bits are copied")
    parser.add_argument("--ties", required=True, help="regular expression of the revision tie cells")
    parser.add_argument("--max-cells", type=int, default=400)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    directions = pin_directions(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    cut = re.compile(arguments.cut)
    ties = re.compile(arguments.ties)

    drivers = {}
    for instance, (master, pins) in netlist.cells.items():
        if master not in directions:
            fail(f"no Liberty cell {master} for {instance}")
        for pin, nets in pins.items():
            if pin not in directions[master]:
                fail(f"no pin {pin} on {master}")
            if directions[master][pin] == "output":
                for net in nets:
                    net = netlist.resolve(net)
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (instance, pin)

    cone = {}
    leaves = {}

    def leaf_of(net):
        net = netlist.resolve(net)
        if cut.search(net):
            return {"kind": "cut", "net": net}
        if net.startswith("1'b"):
            return {"kind": "constant", "value": int(net[-1])}
        if net in netlist.ports and netlist.ports[net] == "input" or \
                re.sub(r"\[\d+\]$", "", net) in netlist.ports and netlist.ports[re.sub(r"\[\d+\]$", "", net)] == "input":
            return {"kind": "port", "port": net}
        if net not in drivers:
            fail(f"net {net} has no driver")
        instance, pin = drivers[net]
        master = netlist.cells[instance][0]
        if ties.search(instance):
            return {"kind": "revision", "instance": instance, "master": master}
        if TIE.match(master):
            return {"kind": "constant", "value": 1 if "HI" in master else 0}
        if SEQUENTIAL.match(master):
            if instance in arguments.register:
                return {"kind": "new_register", "instance": instance, "pin": pin}
            return {"kind": "register", "instance": instance, "pin": pin}
        return None

    def visit(net):
        net = netlist.resolve(net)
        if net in leaves:
            return
        leaf = leaf_of(net)
        if leaf is not None:
            leaves[net] = leaf
            return
        instance, _ = drivers[net]
        if instance in cone:
            return
        master, pins = netlist.cells[instance]
        cone[instance] = master
        if len(cone) > arguments.max_cells:
            fail(f"cone exceeds {arguments.max_cells} cells, so the cut does not hold")
        for pin, nets in pins.items():
            if directions[master][pin] == "input":
                for input_net in nets:
                    visit(input_net)

    # A bit that synthesis only buffered from its cut net is unchanged.
    def buffered_cut(net):
        for _ in range(8):
            if net not in drivers:
                return False
            instance, _ = drivers[net]
            master, pins = netlist.cells[instance]
            if not master.startswith("BUF"):
                return False
            net = netlist.resolve(pins["A"][0])
            if cut.search(net):
                return True
        return False

    roots = []
    registers = []
    for register in arguments.register:
        if register not in netlist.cells:
            fail(f"new register {register} not in {arguments.netlist}")
        master, pins = netlist.cells[register]
        registers.append({"instance": register, "master": master,
                          "pins": {pin: netlist.resolve(nets[0]) for pin, nets in pins.items() if nets}})
        for pin, nets in pins.items():
            if directions[master][pin] == "input" and pin != "CLK":
                visit(nets[0])
    for bus in arguments.port:
        if bus not in netlist.ports or netlist.ports[bus] != "output":
            fail(f"no output port {bus}")
        high, low = netlist.widths[bus]
        for bit in range(low, high + 1):
            port = f"{bus}[{bit}]"
            net = netlist.resolve(port)
            leaf = leaf_of(net)
            if leaf is not None and leaf["kind"] == "cut":
                continue
            if leaf is not None:
                fail(f"{port} is driven by {leaf}, not by logic above the cut")
            if buffered_cut(net):
                continue
            visit(net)
            roots.append({"port": port, "net": net})
    if not roots:
        fail("no changed output bit")

    cells = []
    for instance, master in sorted(cone.items()):
        pins = netlist.cells[instance][1]
        cells.append({"instance": instance, "master": master,
                      "pins": {pin: netlist.resolve(nets[0]) for pin, nets in pins.items() if nets}})
    for instance, master in sorted(cone.items()):
        for pin, nets in netlist.cells[instance][1].items():
            if len(nets) != 1:
                fail(f"{instance}/{pin} has {len(nets)} bits")
    cuts = sorted(net for net, leaf in leaves.items() if leaf["kind"] == "cut")
    with open(arguments.output, "w") as output:
        output.write(f"# Generated by flow/eco1_cone.py from {arguments.netlist}. Do not edit.\n")
        output.write("set eco_cells {\n")
        for cell in cells + [dict(register, register=1) for register in registers]:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            output.write(f"  {{{{{cell['instance']}}} {cell['master']} {int('register' in cell)} {{{pins}}}}}\n")
        output.write("}\nset eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            fields = " ".join(f"{key} {{{value}}}" for key, value in sorted(leaf.items()))
            output.write(f"  {{{net}}} {{{fields}}}\n")
        output.write("}\nset eco_roots {\n")
        for root in roots:
            output.write(f"  {{{root['port']}}} {{{root['net']}}}\n")
        output.write("}\n")
    kinds = {}
    for cell in cells:
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print(f"ECO1 CONE {len(cells)} cells, {len(registers)} new registers, {len(roots)} changed ports, "
          f"{len(leaves)} leaves ({len(cuts)} cut nets)")
    for master, count in sorted(kinds.items()):
        print(f"  {master:32s} {count}")


if __name__ == "__main__":
    main()
