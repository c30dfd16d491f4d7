#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each reset is launched by a top register in its own domain. The func SDC gives the resets no input delay, so
# their clock is not in it.
RESET_CLOCKS = {"rst_core_n": "clk_core", "hresetn": "hclk"}
REGISTER = "DFFHQNx1_ASAP7_75t_R"
BRANCH_BUFFER = "BUFx4_ASAP7_75t_R"
LEAF_BUFFER = "BUFx16f_ASAP7_75t_R"


def fail(text):
    print(f"FLAT FAIL: {text}")
    sys.exit(1)


def block_ports(netlist):
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+cfar\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module cfar in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        if msb:
            step = -1 if int(msb) >= int(lsb) else 1
            bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
        else:
            bits = [name]
        ports.append((direction, name, msb, lsb, bits))
    if not ports:
        fail(f"no ports in module cfar of {netlist}")
    return ports


def sdc_commands(sdc):
    text = open(sdc).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def port_names(line):
    names = []
    for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line):
        names += (braced or bare).split()
    return names


def sdc_facts(sdc):
    clocks = {}
    drivers = {}
    loads = {}
    cases = set()
    for line in sdc_commands(sdc):
        command = line.split()[0]
        if command == "set_units" and "-capacitance fF" not in line:
            fail(f"{sdc} does not give capacitance in fF")
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            for port in port_names(line):
                clocks[port] = name
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if not clock:
                fail(f"no clock in '{line}'")
            for port in port_names(line):
                clocks.setdefault(port, clock.group(1))
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            for port in port_names(line):
                drivers[port] = cell
        elif command == "set_load":
            value = re.search(r"-pin_load (\S+)", line)
            if not value:
                fail(f"cannot read '{line}'")
            for port in port_names(line):
                loads[port] = float(value.group(1)) / 1000
        elif command == "set_case_analysis":
            cases.update(port_names(line))
    return clocks, drivers, loads, cases


# OpenSTA does not join a block's port nets to the top's nets when it reads the block's SPEF with -path, so the port
# nets are written again as nets of the top, each with its port node on the top pin and the SDC's load on outputs.
def stitch(spef, output, pins, nets, loads):
    names = {}
    header = []
    kept = {}
    with open(spef) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                break
            header.append(line.replace('*DESIGN "cfar"', '*DESIGN "cfar_top"'))
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                fail(f"{spef} gives capacitance in {' '.join(line.split()[1:])}, not 1 PF")
        for line in source:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
        block = None
        for line in source:
            if line.startswith("*D_NET"):
                block = [line]
            elif block is not None:
                block.append(line)
                if line.startswith("*P "):
                    block.append(None)
                if line.startswith("*END"):
                    if None in block:
                        port = next(entry.split()[1] for entry in block if entry and entry.startswith("*P "))
                        kept[port] = [entry for entry in block if entry is not None]
                    block = None

    def node(word, own, port):
        if word in pins:
            return pins[word]
        name, _, index = word.partition(":")
        if name in names:
            name = names[name]
        if name == own:
            return f"{nets[port]}:{index}"
        return f"u_cfar/{name}" + (f":{index}" if index else "")

    with open(output, "w") as target:
        target.writelines(header)
        # A port that reaches no cell has no net in the SPEF. The annotation check of the timing session finds any
        # loaded pin left without parasitics.
        for port in sorted(set(pins) & set(kept)):
            lines = kept[port]
            own = names.get(lines[0].split()[1], lines[0].split()[1])
            for line in lines:
                fields = line.split()
                if line.startswith("*D_NET"):
                    target.write(f"*D_NET {nets[port]} {float(fields[2]) + loads.get(port, 0):g}\n")
                elif line.startswith("*P ") and ":" not in pins[port]:
                    target.write(f"*P {pins[port]} {fields[2]}\n")
                elif line.startswith("*P "):
                    direction = "O" if fields[2] == "I" else "I"
                    target.write(f"*I {pins[port]} {direction}\n")
                elif line.startswith("*I "):
                    target.write(" ".join(["*I", node(fields[1], own, port)] + fields[2:]) + "\n")
                elif fields and fields[0].isdigit():
                    value = fields[-1]
                    if len(fields) == 3 and fields[1] == port and port in loads:
                        value = f"{float(value) + loads[port]:g}"
                    values = [fields[0]] + [node(word, own, port) for word in fields[1:-1]] + [value]
                    target.write(" ".join(values) + "\n")
                else:
                    target.write(line)


def net(bit):
    return re.sub(r"\W+", "_", bit).strip("_")


def main():
    parser = argparse.ArgumentParser(description="Top netlist with registers on the ports of cfar")
    parser.add_argument("netlist", help="hand-off netlist of cfar")
    parser.add_argument("sdc", help="hand-off SDC of the func mode")
    parser.add_argument("output")
    parser.add_argument("--spef", nargs=2, metavar=("BLOCK", "TOP"),
                        help="write the block's port nets, joined to the top's pins, from BLOCK into TOP")
    parser.add_argument("--clock-driver", help="cell that drives the clock ports, by default the SDC's driving cell")
    parser.add_argument("--branch", type=int, nargs=2, default=(10, 4), metavar=("CLK_CORE", "HCLK"),
                        help="buffers between the trunk and the top registers of each clock")
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.sdc] + (arguments.spef[:1] if arguments.spef else []):
        if not os.access(path, os.R_OK):
            fail(f"cannot read {path}")

    ports = block_ports(arguments.netlist)
    clocks, drivers, loads, cases = sdc_facts(arguments.sdc)
    clock_ports = sorted(port for port, clock in clocks.items() if port == clock)
    if clock_ports != ["clk_core", "hclk"]:
        fail(f"clock ports in {arguments.sdc} are {clock_ports}, not clk_core and hclk")
    for reset, clock in RESET_CLOCKS.items():
        clocks.setdefault(reset, clock)

    lines = []
    declarations = ["  input clk_core;", "  input hclk;"]
    connections = {}
    top_pins = {}

    # CLOCK TREES
    # The root buffer stands for the chip's tree above the trunk. The driver of each clock port is the SDC's
    # driving cell, so the port slew is the one the block was timed with. The branch to the top registers stops
    # short of the block's mean arrival at SS and FF, and the timing session gives its last wire the rest.
    for clock, stages in zip(clock_ports, arguments.branch):
        driver = arguments.clock_driver or drivers.get(clock)
        if not driver:
            fail(f"{arguments.sdc} gives {clock} no driving cell")
        lines.append(f"  {BRANCH_BUFFER} {clock}_root (.A({clock}), .Y({clock}_trunk));")
        lines.append(f"  {driver} {clock}_driver (.A({clock}_trunk), .Y({clock}_port));")
        source = f"{clock}_trunk"
        for stage in range(1, stages + 1):
            lines.append(f"  {BRANCH_BUFFER} {clock}_branch_{stage} (.A({source}), .Y({clock}_branch_{stage}));")
            source = f"{clock}_branch_{stage}"
        lines.append(f"  {LEAF_BUFFER} {clock}_leaf (.A({source}), .Y({clock}_registers));")
        connections[clock] = f"{clock}_port"
        top_pins[clock] = f"{clock}_driver:Y"

    # PORT REGISTERS
    # Every input is launched by a top register through the SDC's driving cell, every output captured by one.
    registers = 0
    for direction, name, msb, lsb, bits in ports:
        for bit in bits:
            if bit in clock_ports:
                continue
            if bit in cases:
                if direction != "input":
                    fail(f"case analysis on the output {bit}")
                declarations.append(f"  input {net(bit)};")
                connections[bit] = net(bit)
                top_pins[bit] = net(bit)
                continue
            clock = clocks.get(bit)
            if clock not in clock_ports:
                fail(f"{bit} has no clock in {arguments.sdc}")
            register = f"top_{net(bit)}_reg"
            if direction == "input":
                driver = drivers.get(bit)
                if not driver:
                    fail(f"{arguments.sdc} gives {bit} no driving cell")
                lines.append(f"  {REGISTER} {register} (.CLK({clock}_registers), .D(), .QN({net(bit)}_launch));")
                lines.append(f"  {driver} top_{net(bit)}_driver (.A({net(bit)}_launch), .Y({net(bit)}));")
                top_pins[bit] = f"top_{net(bit)}_driver:Y"
            else:
                lines.append(f"  {REGISTER} {register} (.CLK({clock}_registers), .D({net(bit)}), .QN());")
                top_pins[bit] = f"{register}:D"
            connections[bit] = net(bit)
            registers += 1

    # BLOCK
    pins = []
    for direction, name, msb, lsb, bits in ports:
        nets = [connections[bit] for bit in bits]
        pins.append(f".{name}({nets[0] if not msb else '{' + ', '.join(nets) + '}'})")
    inputs = ["clk_core", "hclk"] + [net(bit) for bit in sorted(cases)]
    wires = sorted(({word for line in lines for word in re.findall(r"\.\w+\((\w+)\)", line)}
                    | set(connections.values())) - set(inputs))

    with open(arguments.output, "w") as output:
        output.write(f"module cfar_top ({', '.join(inputs)});\n")
        output.write("\n".join(declarations) + "\n")
        output.write("".join(f"  wire {wire};\n" for wire in wires))
        output.write("\n".join(lines) + "\n")
        output.write("  cfar u_cfar (\n    " + ",\n    ".join(pins) + ");\n")
        output.write("endmodule\n")
    if arguments.spef:
        stitch(*arguments.spef, top_pins, connections, loads)
    print(f"top netlist {arguments.output}: {registers} port registers, clock drivers "
          f"{', '.join(arguments.clock_driver or drivers[clock] for clock in clock_ports)}")


if __name__ == "__main__":
    main()
