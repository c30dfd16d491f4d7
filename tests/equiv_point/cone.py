#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys

sys.setrecursionlimit(200000)

REGISTER_SUFFIX = re.compile(r"^(.*?)\$_[A-Z0-9_]+_$")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def fail(message):
    print(f"CONE FAIL: {message}")
    sys.exit(1)


# LIBERTY
# Only the pin directions and whether a cell holds state are read; yosys reads the functions.
def read_liberty(paths):
    outputs = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    stateful.add(cell)
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        fail("no cell read from the Liberty files")
    return {cell: pins for cell, pins in outputs.items() if cell not in stateful}


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def parse_connections(body):
    connections = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            fail(f"unparsed connection near '{body[start:start + 60]}'")
        position = start + match.end()
        rest = body[position:].lstrip()
        position = len(body) - len(rest)
        if rest.startswith("{"):
            end = body.index("}", position)
            close = body.index(")", end)
            nets = [net_name(part) for part in body[position + 1:end].split(",")]
            connections[match.group(1)] = [net for net in nets if net]
            position = close + 1
            continue
        if rest.startswith("\\"):
            end = position + len(rest.split(None, 1)[0])
            net = body[position:end]
            close = body.index(")", end)
        else:
            close = body.index(")", position)
            net = body[position:close]
        if "{" in net or "," in net:
            fail(f"concatenation at pin {match.group(1)}: '{net}'")
        if net.strip():
            connections[match.group(1)] = net_name(net)
        position = close + 1
    return connections


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    inputs = set()
    instances = []
    aliases = {}
    header, _, body = match.group(1).partition(";")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("output", "wire", "inout"):
            continue
        if keyword == "input":
            declaration = re.match(r"input\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in declaration.group(4).split(","):
                name = net_name(name)
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name}[{bit}]")
                else:
                    inputs.add(name)
            continue
        if keyword == "assign":
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not assignment or "{" in statement:
                fail(f"unparsed assignment '{statement[:80]}'")
            aliases[net_name(assignment.group(1))] = net_name(assignment.group(2))
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unparsed statement '{statement[:80]}'")
        instances.append((instance.group(1), net_name(instance.group(2)), parse_connections(instance.group(3))))
    return inputs, instances, aliases


# DRIVERS
class Netlist:
    def __init__(self, path, top, combinational):
        self.inputs, instances, self.aliases = read_netlist(path, top)
        self.drivers = {}
        self.registers = {}
        for cell_type, name, pins in instances:
            if cell_type.startswith(("DFF", "SDF")):
                register = REGISTER_SUFFIX.sub(r"\1", name)
                if register in self.registers:
                    fail(f"{path}: two flops named {register}")
                self.registers[register] = (cell_type, pins)
                for pin, inverted in (("Q", False), ("QN", True)):
                    if pin in pins:
                        self.drive(pins[pin], ("register", register, inverted))
            elif cell_type.startswith("ICG"):
                self.drive(pins["GCLK"], ("gate", name, cell_type, pins))
            elif cell_type.startswith(("TIEHI", "TIELO")):
                for pin, value in (("H", 1), ("L", 0)):
                    if pin in pins:
                        self.drive(pins[pin], ("constant", value))
            elif cell_type in combinational:
                for pin in combinational[cell_type]:
                    if pin in pins:
                        self.drive(pins[pin], ("cell", cell_type, pins))
            elif cell_type.startswith("fakeram"):
                nets = pins.get("rd_out", [])
                for bit, net in enumerate(reversed(nets if isinstance(nets, list) else [nets])):
                    self.drive(net, ("macro", f"{name}/rd_out[{bit}]"))

    def drive(self, net, driver):
        if net in self.drivers:
            fail(f"net {net} has two drivers")
        self.drivers[net] = driver

    def source(self, net):
        seen = set()
        while net in self.aliases and net not in self.drivers:
            if net in seen:
                fail(f"assignment loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# CONE
class Cone:
    def __init__(self, netlist, label):
        self.netlist = netlist
        self.label = label
        self.nets = {}
        self.cells = []
        self.assigns = []
        self.free = set()
        self.seen_cells = set()

    def wire(self, net):
        net = self.netlist.source(net)
        if net in CONSTANTS:
            return f"1'b{CONSTANTS[net]}"
        if net in self.nets:
            return self.nets[net]
        local = f"n{len(self.nets)}"
        self.nets[net] = local
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net not in self.netlist.inputs:
                fail(f"{self.label}: net {net} has no driver that the check models")
            self.assigns.append((local, f"input {net}", False))
            self.free.add(f"input {net}")
        elif driver[0] == "register":
            self.assigns.append((local, f"state {driver[1]}", driver[2]))
            self.free.add(f"state {driver[1]}")
        elif driver[0] == "macro":
            self.assigns.append((local, f"macro {driver[1]}", False))
            self.free.add(f"macro {driver[1]}")
        elif driver[0] == "constant":
            self.assigns.append((local, f"1'b{driver[1]}", False))
        elif driver[0] == "gate":
            fail(f"{self.label}: the gated clock {net} reaches logic")
        else:
            cell_type, pins = driver[1], driver[2]
            key = id(pins)
            if key not in self.seen_cells:
                self.seen_cells.add(key)
                connections = {pin: self.wire(other) for pin, other in pins.items()}
                self.cells.append((cell_type, connections))
        return local

    # Follows the clock through buffers to its pin, with every clock gate on the way as a term of the enable.
    def clock(self, net):
        enables = []
        while True:
            net = self.netlist.source(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                if net not in self.netlist.inputs:
                    fail(f"{self.label}: clock net {net} has no driver")
                return net, enables
            if driver[0] == "gate":
                pins = driver[3]
                enables.append((self.wire(pins["ENA"]), self.wire(pins["SE"])))
                net = pins["CLK"]
            elif driver[0] == "cell" and re.match(r"(BUF|HB)", driver[1]):
                net = driver[2]["A"]
            else:
                fail(f"{self.label}: the clock passes {driver[0]} {driver[1]} at {net}, which the check does not model")

    def next_state(self, register):
        if register not in self.netlist.registers:
            fail(f"{self.label}: no register {register}")
        cell_type, pins = self.netlist.registers[register]
        if not re.match(r"(DFFHQN|SDFH)x", cell_type):
            fail(f"{self.label}: {register} is a {cell_type}, which the check does not model")
        state = self.wire(pins["QN"]) if "QN" in pins else self.wire(pins["Q"])
        if "QN" in pins:
            state = f"~{state}"
        data = self.wire(pins["D"])
        if cell_type.startswith("SDF"):
            data = f"({self.wire(pins['SE'])} ? {self.wire(pins['SI'])} : {data})"
        root, enables = self.clock(pins["CLK"])
        enable = " & ".join(f"({gate_enable} | {scan_enable})" for gate_enable, scan_enable in enables) or "1'b1"
        return root, f"({enable}) ? {data} : {state}"


def port(name):
    kind, _, signal = name.partition(" ")
    return kind + "__" + re.sub(r"[^A-Za-z0-9]", "_", signal)


def write_module(path, module, cone, outputs, ports):
    lines = [f"module {module} ("]
    lines.append(",\n".join([f"  input {ports[name]}" for name in sorted(ports)] +
                            [f"  output next_{index}" for index in range(len(outputs))]))
    lines.append(");")
    for local in cone.nets.values():
        lines.append(f"  wire {local};")
    for local, source, inverted in cone.assigns:
        value = ports.get(source, source)
        lines.append(f"  assign {local} = {'~' if inverted else ''}{value};")
    for index, (cell_type, connections) in enumerate(cone.cells):
        pins = ", ".join(f".{pin}({net})" for pin, net in sorted(connections.items()))
        lines.append(f"  {cell_type} cell_{index} ({pins});")
    for index, expression in enumerate(outputs):
        lines.append(f"  assign next_{index} = {expression};")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True, help="REGISTER or SYNTH_REGISTER=FINAL_REGISTER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cfar")
    arguments = parser.parse_args()

    combinational = read_liberty(arguments.liberty)
    designs = {"synth": Netlist(arguments.synth, arguments.top, combinational),
               "final": Netlist(arguments.final, arguments.top, combinational)}
    cones = {label: Cone(netlist, label) for label, netlist in designs.items()}
    expressions = {label: [] for label in designs}
    pairs = []
    for item in arguments.register:
        synth_register, _, final_register = item.partition("=")
        final_register = final_register or synth_register
        pairs.append((synth_register, final_register))
        roots = {}
        for label, register in (("synth", synth_register), ("final", final_register)):
            roots[label], expression = cones[label].next_state(register)
            expressions[label].append(expression)
        if roots["synth"] != roots["final"]:
            fail(f"{item}: clocked from {roots['synth']} in the synthesised netlist and {roots['final']} in the final one")

    # Free inputs of the same name are the same signal in both netlists: ports by name, registers by their name
    # without the mapper's suffix.
    names = sorted(cones["synth"].free | cones["final"].free)
    ports = {name: port(name) for name in names}
    if len(set(ports.values())) != len(ports):
        fail("two free inputs share a port name")
    for label in designs:
        write_module(f"{arguments.out}/{label}.v", f"cone_{label}", cones[label], expressions[label], ports)
    only = {label: sorted(cones[label].free - cones[other].free)
            for label, other in (("synth", "final"), ("final", "synth"))}
    summary = {"pairs": pairs, "ports": ports, "cells": {label: len(cones[label].cells) for label in designs},
               "free": len(names), "only_synth": only["synth"], "only_final": only["final"]}
    json.dump(summary, open(f"{arguments.out}/cone.json", "w"), indent=1)
    print(f"cone: {summary['cells']['synth']} cells in the synthesised netlist, {summary['cells']['final']} in the "
          f"final one, {len(names)} free inputs ({len(only['synth'])} only in the synthesised cone, "
          f"{len(only['final'])} only in the final cone)")


if __name__ == "__main__":
    main()
