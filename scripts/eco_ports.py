#!/usr/bin/env python3
"""Find the nets at the bank arbiter's ports in the slice's flat netlist.

The slice is synthesized with its units kept as modules and written flat, so
the nets between units keep the top module's names, and every cell of a unit
keeps the unit's instance name as a prefix. The hierarchical netlist of the
same synthesis run names the net on each port bit; the flat netlist gives the
cell that drives it and the arbiter's cells that read it.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)\s*,?\s*$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [unescape(part.strip()) for part in expression.strip("{} ").split(",")]
    return [unescape(expression)]


def read_instances(path):
    """Yield (master, instance, {pin: [nets, msb first]}) of every instance."""
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            master, instance = match.group(1), unescape(match.group(2))
            pins = {}
            for body in lines:
                stripped = body.strip()
                if stripped == ");":
                    break
                connection = CONNECTION.search(stripped)
                if connection:
                    pins[connection.group(1)] = split_bits(connection.group(2))
            yield master, instance, pins


def port_widths(path, module):
    widths = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {module}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", line)
                if match:
                    msb = int(match.group(3)) if match.group(3) else 0
                    lsb = int(match.group(4)) if match.group(4) else 0
                    widths[match.group(5)] = (msb, lsb)
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hier", required=True, help="hierarchical netlist of the synthesis run")
    parser.add_argument("--flat", required=True, help="flat netlist of the same run")
    parser.add_argument("--instance", default="u_arbiter")
    parser.add_argument("--module", default="cqe_bank_arbiter")
    parser.add_argument("--port", action="append", required=True, help="port name, all its bits")
    parser.add_argument("--out", required=True, help="Tcl file with one dict entry per port bit")
    arguments = parser.parse_args()

    widths = port_widths(arguments.hier, arguments.module)
    port_nets = None
    for master, instance, pins in read_instances(arguments.hier):
        if master == arguments.module and instance == arguments.instance:
            port_nets = pins
            break
    if port_nets is None:
        sys.exit(f"eco_ports: no instance {arguments.instance} of {arguments.module} in {arguments.hier}")

    # port bit -> top-level net, and every top-level net -> the port bits on it
    bit_net = {}
    net_bits = {}
    for port, nets in port_nets.items():
        if port not in widths:
            sys.exit(f"eco_ports: port {port} is not declared in {arguments.module}")
        msb, lsb = widths[port]
        if len(nets) != msb - lsb + 1:
            sys.exit(f"eco_ports: port {port} has {len(nets)} nets for [{msb}:{lsb}]")
        for offset, net in enumerate(nets):
            bit = f"{port}[{msb - offset}]" if (msb, lsb) != (0, 0) else port
            bit_net[bit] = net
            net_bits.setdefault(net, []).append(bit)

    wanted = []
    for port in arguments.port:
        if port not in widths:
            sys.exit(f"eco_ports: the arbiter has no port {port}; synthesis may have removed it")
        msb, lsb = widths[port]
        bits = [port] if (msb, lsb) == (0, 0) else [f"{port}[{index}]" for index in range(lsb, msb + 1)]
        for bit in bits:
            if bit not in bit_net:
                sys.exit(f"eco_ports: port bit {bit} is not connected")
            others = [other for other in net_bits[bit_net[bit]] if other != bit]
            if others:
                sys.exit(f"eco_ports: {bit} shares its net with {' '.join(others)}")
            wanted.append(bit)

    nets = {bit_net[bit]: bit for bit in wanted}
    drivers = {net: [] for net in nets}
    sinks = {net: [] for net in nets}
    prefix = arguments.instance + "."
    for master, instance, pins in read_instances(arguments.flat):
        for pin, pin_nets in pins.items():
            for offset, net in enumerate(pin_nets):
                if net not in nets:
                    continue
                pin_name = pin if len(pin_nets) == 1 else f"{pin}[{len(pin_nets) - 1 - offset}]"
                if pin in OUTPUT_PINS:
                    drivers[net].append((instance, pin_name))
                elif instance.startswith(prefix):
                    sinks[net].append((instance, pin_name))

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_ports.py from the base slice's synthesis; do not edit\n")
        for bit in wanted:
            net = bit_net[bit]
            if len(drivers[net]) != 1:
                sys.exit(f"eco_ports: net {net} of {bit} has {len(drivers[net])} drivers")
            driver = " ".join(f"{{{part}}}" for part in drivers[net][0])
            sink_list = " ".join(f"{{{{{instance}}} {pin}}}" for instance, pin in sorted(sinks[net]))
            out.write(f"dict set eco_ports {{{bit}}} net {{{net}}}\n")
            out.write(f"dict set eco_ports {{{bit}}} driver [list {driver}]\n")
            out.write(f"dict set eco_ports {{{bit}}} sinks [list {sink_list}]\n")
        print(f"eco_ports: {len(wanted)} port bits written to {arguments.out}")


if __name__ == "__main__":
    main()
