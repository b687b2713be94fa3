#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
CLOCK_PORTS = ("clk", "pb_clk")
RESET_PORTS = ("rst_n", "pb_rst_n")


class Design:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.drivers = {}
        self.loads = {}
        self.input_bits = set()
        self.output_bits = set()
        self.clock_roots = {}
        for port in module.ports:
            bits = netlist.bits_of(port, *module.ranges.get(port, (None, None)))
            if module.direction[port] == "input":
                self.input_bits.update(bits)
            else:
                self.output_bits.update(bits)
        for index, (cell, name, pins) in enumerate(module.instances):
            model = self.model(cell)
            for pin, connected in pins.items():
                for bit, net in netlist.pin_bits(model, pin, connected):
                    if model.direction.get(pin) == "output":
                        self.drivers[net] = (index, bit)
                    else:
                        self.loads.setdefault(net, []).append((index, bit))

    def model(self, cell):
        if cell in self.blocks:
            return self.blocks[cell].module
        twin = netlist.LOW_VT.sub("_ASAP7_75t_R", cell)
        if twin not in self.library:
            sys.exit(f"no model for cell {cell}")
        return self.library[twin]

    def net(self, index, pin):
        return self.module.instances[index][2][pin][0]

    def block_net(self, index, bit):
        cell, _, pins = self.module.instances[index]
        model = self.model(cell)
        pin = bit.split("[")[0]
        return dict(netlist.pin_bits(model, pin, pins[pin]))[bit]

    def follow(self, start, inverted):
        # scan elements behind buffers and inverters
        ends = []
        stack = [(start, inverted)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_bits and net.startswith("scan_out["):
                ends.append(("port", net, parity))
            for index, bit in self.loads.get(net, []):
                cell = self.module.instances[index][0]
                if SCAN_FLOP.match(cell) and bit == "SI":
                    ends.append(("flop", index, parity))
                elif PASS_THROUGH.match(cell) and bit == "A":
                    stack.append((self.net(index, "Y"), parity ^ bool(INVERTER.match(cell))))
                elif cell in self.blocks and bit.startswith("scan_in["):
                    ends.append(("block", (index, bit), parity))
        return ends

    def clock_root(self, start):
        if start in self.clock_roots:
            return self.clock_roots[start]
        net = start
        root = None
        inverted = False
        for _ in range(1000):
            if net in self.input_bits:
                root = f"~{net}" if inverted else net
                break
            if net not in self.drivers:
                root = f"undriven net {net}"
                break
            index, bit = self.drivers[net]
            cell, name, _ = self.module.instances[index]
            if PASS_THROUGH.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net(index, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net(index, "CLK")
            else:
                root = f"logic ({name})"
                break
        self.clock_roots[start] = root
        return root


class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.inverted = False
        self.clocks = set()
        self.output = None
        self.error = None


def trace(design):
    chains = {}
    chained = {}
    inputs = sorted((int(SCAN_PORT.match(bit).group(2)), bit) for bit in design.input_bits
                    if SCAN_PORT.match(bit) and bit.startswith("scan_in"))
    for number, port in inputs:
        chain = Chain(number)
        chains[number] = chain
        net = port
        last = port
        while chain.error is None and chain.output is None:
            ends = design.follow(net, chain.inverted)
            if not ends:
                chain.error = f"stops after {chain.length} flops at {last} without reaching a scan output"
            elif len(ends) > 1:
                names = ", ".join(describe(design, end) for end in ends)
                chain.error = f"forks after {chain.length} flops at {last} into {names}"
            else:
                kind, element, parity = ends[0]
                if kind == "port":
                    chain.output = int(SCAN_PORT.match(element).group(2))
                    chain.inverted = parity
                elif kind == "flop":
                    name = design.module.instances[element][1]
                    if element in chained:
                        chain.error = f"reaches {name} a second time (chain {chained[element]})"
                        break
                    chained[element] = number
                    chain.length += 1
                    chain.inverted = not parity
                    chain.clocks.add(design.clock_root(design.net(element, "CLK")))
                    net = design.net(element, "QN")
                    last = name
                else:
                    index, bit = element
                    cell, name, _ = design.module.instances[index]
                    block = design.blocks[cell]
                    inner = block.chains[int(SCAN_PORT.match(bit).group(2))]
                    if inner.error or inner.output is None:
                        chain.error = f"enters {name}.{bit}, whose chain is broken"
                        break
                    chain.length += inner.length
                    chain.inverted = parity ^ inner.inverted
                    for clock in inner.clocks:
                        root = design.clock_root(design.block_net(index, clock.lstrip("~")))
                        if clock.startswith("~"):
                            root = root[1:] if root.startswith("~") else f"~{root}"
                        chain.clocks.add(root)
                    net = design.block_net(index, f"scan_out[{inner.output}]")
                    last = f"{name}.scan_out[{inner.output}]"
        if chain.output is not None and chain.output != number:
            chain.error = f"reaches scan_out[{chain.output}] instead of scan_out[{number}]"
        if chain.output is not None and len(chain.clocks) != 1:
            chain.error = f"mixes clocks: {', '.join(sorted(map(str, chain.clocks)))}"
        elif chain.output is not None and not set(chain.clocks) <= set(CLOCK_PORTS):
            chain.error = f"is clocked from {', '.join(sorted(map(str, chain.clocks)))}"
    return chains, chained


def describe(design, end):
    kind, element, _ = end
    if kind == "port":
        return element
    if kind == "flop":
        return design.module.instances[element][1]
    return f"{design.module.instances[element[0]][1]}.{element[1]}"


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def check(design, chains, chained):
    problems = []
    for chain in chains.values():
        if chain.error:
            problems.append(f"chain {chain.number} {chain.error}")
    outputs = [chain.output for chain in chains.values() if chain.output is not None]
    scan_outputs = [bit for bit in design.output_bits if bit.startswith("scan_out[")]
    if len(outputs) != len(scan_outputs):
        problems.append(f"{len(scan_outputs) - len(outputs)} scan outputs are reached by no chain")
    flops = [index for index, (cell, _, _) in enumerate(design.module.instances) if SCAN_FLOP.match(cell)]
    loose = [design.module.instances[index][1] for index in flops if index not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:5])}")
    plain = [name for cell, name, _ in design.module.instances if PLAIN_FLOP.match(cell)]
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, such as {', '.join(plain[:5])}")
    return problems


def write_package(chains, path):
    numbers = sorted(chains)
    lengths = ", ".join(str(chains[number].length) for number in numbers)
    inverted = ", ".join(str(int(chains[number].inverted)) for number in numbers)
    with open(path, "w") as output:
        output.write("package scan_chains;\n")
        output.write(f"  localparam int CHAINS = {len(numbers)};\n")
        output.write(f"  localparam int LONGEST = {max(chains[number].length for number in numbers)};\n")
        output.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        output.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        output.write("endpackage\n")


def write_harness(module, count, path):
    # shift harness, other inputs idle
    connections = []
    for port in module.ports:
        if port in CLOCK_PORTS or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in RESET_PORTS:
            connections.append(f".{port}(1'b1)")
        elif module.direction[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as output:
        output.write("module scan_harness (\n")
        output.write("  input  logic clk,\n")
        output.write("  input  logic pb_clk,\n")
        output.write(f"  input  logic [{count - 1}:0] scan_in,\n")
        output.write(f"  output logic [{count - 1}:0] scan_out\n")
        output.write(");\n\n")
        output.write(f"  {module.name} dut (\n    ")
        output.write(",\n    ".join(connections))
        output.write("\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist and write the shift bench's parameters.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block it instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    library = netlist.read_library(netlist.kit_model_files() + arguments.model)
    blocks = {}
    problems = []
    report = []
    for path in arguments.block:
        for name, module in netlist.read_netlist(path).items():
            design = Design(module, library, {})
            chains, chained = trace(design)
            problems += [f"{name}: {problem}" for problem in check(design, chains, chained)]
            blocks[name] = Block(module, chains)
    top = list(netlist.read_netlist(arguments.netlist).values())[0]
    design = Design(top, library, blocks)
    chains, chained = trace(design)
    problems += check(design, chains, chained)

    report.append(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  clock")
    for number in sorted(chains):
        chain = chains[number]
        clocks = ",".join(sorted(map(str, chain.clocks))) or "-"
        report.append(f"{number:>5}  {chain.length:>6}  {int(chain.inverted):>8}  {clocks}")
    report.append(f"scan flops on chains: {sum(chain.length for chain in chains.values())}")
    report += [f"ERROR {problem}" for problem in problems]
    with open(os.path.join(arguments.out, "chains.txt"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems or not chains:
        sys.exit(f"scan chains of {top.name}: {len(problems)} problems")

    write_package(chains, os.path.join(arguments.out, "scan_chains.sv"))
    write_harness(top, len(chains), os.path.join(arguments.out, "scan_harness.sv"))


if __name__ == "__main__":
    main()
