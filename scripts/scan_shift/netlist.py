#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]|([().,{}])")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
MODEL_TOKEN = re.compile(r"([A-Za-z_]\w*)|\[\s*(\d+)\s*:\s*(\d+)\s*\]|([;])")
LOW_VT = re.compile(r"_ASAP7_75t_(L|SL)$")
KIT_MODELS = "platforms/asap7/verilog/stdcell"


def kit_model_files():
    folder = os.path.join(os.environ["FLOW_HOME"], KIT_MODELS)
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []


def read_library(paths):
    # port directions and ranges
    library = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            direction = None
            width = (None, None)
            for word, msb, lsb, separator in MODEL_TOKEN.findall(match.group(2)):
                if separator == ";":
                    direction = None
                elif word in ("input", "output", "inout"):
                    direction = word
                    width = (None, None)
                elif word in ("wire", "reg", "logic", "supply0", "supply1"):
                    if direction is None:
                        continue
                elif msb:
                    width = (int(msb), int(lsb))
                elif word and direction:
                    module.direction[word] = direction
                    module.ranges[word] = width
            library[module.name] = module
    return library


def constant_bits(constant):
    width, value = constant.split("'")
    width = int(width)
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(character * 4 if character in "xXzZ" else format(int(character, 16), "04b") for character in digits)
    else:
        text = format(int(digits), "b")
    text = text.zfill(width)[-width:]
    return [f"1'b{digit.lower()}" for digit in text]


def parse_connection(tokens, position, ranges):
    bits = []
    if tokens[position][5] == "{":
        position += 1
        while tokens[position][5] != "}":
            if tokens[position][5] == ",":
                position += 1
                continue
            part, position = parse_connection(tokens, position, ranges)
            bits.extend(part)
        return bits, position + 1
    escaped, constant, identifier, _, _, _ = tokens[position]
    if constant:
        return constant_bits(constant), position + 1
    name = escaped or identifier
    position += 1
    if position < len(tokens) and tokens[position][3]:
        high = int(tokens[position][3])
        low = tokens[position][4]
        if low:
            return bits_of(name, high, int(low)), position + 1
        return [f"{name}[{high}]"], position + 1
    if name in ranges:
        return bits_of(name, *ranges[name]), position
    return [name], position


def read_netlist(path):
    # flat netlist, named pins
    modules = {}
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        module.ports = [port.strip().lstrip("\\") for port in match.group(2).split(",")]
        for statement in match.group(3).split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if not name:
                        continue
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.direction[name] = kind
                continue
            tokens = TOKEN.findall(statement + " ")
            if len(tokens) < 3:
                continue
            cell = tokens[0][0] or tokens[0][2]
            instance = tokens[1][0] or tokens[1][2]
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position][5] == "." and position + 2 < len(tokens):
                    pin = tokens[position + 1][2]
                    if tokens[position + 3][5] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    bits, position = parse_connection(tokens, position + 3, module.ranges)
                    pins[pin] = bits
                position += 1
            module.instances.append((cell, instance, pins))
        modules[module.name] = module
    return modules


def pin_bits(model, pin, connected):
    # pin bits to nets, MSB first
    msb, lsb = model.ranges.get(pin, (None, None))
    names = bits_of(pin, msb, lsb) if msb is not None else [pin]
    if len(names) != len(connected):
        names = names[-len(connected):]
    return zip(names, connected)


def low_vt_wrappers(netlists, library, path):
    # The kit has Verilog models for its RVT cells only. Each LVT or SLVT cell in
    # use gets a wrapper around its RVT twin, which has the same function.
    used = set()
    for netlist in netlists:
        for module in netlist.values():
            used.update(cell for cell, _, _ in module.instances if LOW_VT.search(cell))
    with open(path, "w") as output:
        for cell in sorted(used):
            twin = LOW_VT.sub("_ASAP7_75t_R", cell)
            if twin not in library:
                sys.exit(f"no model for {cell}: {twin} is not in the kit's models")
            pins = sorted(library[twin].direction)
            output.write(f"module {cell} ({', '.join(pins)});\n")
            for pin in pins:
                output.write(f"  {library[twin].direction[pin]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            output.write(f"  {twin} twin ({connections});\n")
            output.write("endmodule\n\n")
    return sorted(used)


def main():
    parser = argparse.ArgumentParser(description="List the sources of a gate-level simulation and write its low-Vt cell wrappers.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    library = read_library(kit_model_files())
    netlists = [read_netlist(path) for path in arguments.netlist]
    wrappers = os.path.join(arguments.out, "low_vt_cells.v")
    cells = low_vt_wrappers(netlists, library, wrappers)
    sources = kit_model_files() + [wrappers] + arguments.model + arguments.netlist
    with open(os.path.join(arguments.out, "netlist.f"), "w") as output:
        output.write("".join(os.path.abspath(path) + "\n" for path in sources))
    print(f"{len(cells)} low-Vt cell wrappers, {len(sources)} sources in {arguments.out}/netlist.f")


if __name__ == "__main__":
    main()
