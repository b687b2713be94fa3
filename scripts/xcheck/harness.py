#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

# The slice's disp_last holds data only and is read with disp_valid, so it is
# not a control output there. The top clears core_disp_last in reset.
CONTROL = {
    "cqe_slice": re.compile(r"(_valid|_ready|_drop|_has_free)$"),
    "cqe_top": re.compile(r"(_valid|_ready|_last|_refused|_err)$"),
}
CLOCK_PORTS = ("clk", "pb_clk")
RESET_PORTS = ("rst_n", "pb_rst_n")


def main():
    parser = argparse.ArgumentParser(description="Write the reset bench's harness for a level's netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    module = list(netlist.read_netlist(arguments.netlist).values())[0]
    if module.name not in CONTROL:
        sys.exit(f"no control outputs are listed for {module.name}")
    controls = []
    others = []
    connections = []
    for port in module.ports:
        bits = netlist.bits_of(port, *module.ranges.get(port, (None, None)))
        if port in CLOCK_PORTS or port in RESET_PORTS:
            connections.append(f".{port}({port})")
        elif module.direction[port] == "input":
            # idle: valids, readies, data and scan_en low
            connections.append(f".{port}('0)")
        elif CONTROL[module.name].search(port):
            controls += bits
            connections.append(f".{port}({port})")
        else:
            others += bits
            connections.append(f".{port}({port})")
    if not controls:
        sys.exit(f"{module.name} has no control outputs")

    with open(os.path.join(arguments.out, "xcheck_harness.sv"), "w") as output:
        output.write("module xcheck_harness (\n")
        output.write("  input  logic clk,\n")
        output.write("  input  logic pb_clk,\n")
        output.write("  input  logic rst_n,\n")
        output.write("  input  logic pb_rst_n,\n")
        output.write(f"  output logic [{len(controls) - 1}:0] control,\n")
        output.write(f"  output logic [{len(others) - 1}:0] other\n")
        output.write(");\n\n")
        for port in module.ports:
            if module.direction[port] == "output":
                msb, lsb = module.ranges.get(port, (None, None))
                width = f"[{msb}:{lsb}] " if msb is not None else ""
                output.write(f"  logic {width}{port};\n")
        output.write(f"\n  assign control = {{{', '.join(reversed(controls))}}};\n")
        output.write(f"  assign other = {{{', '.join(reversed(others))}}};\n\n")
        output.write(f"  {module.name} dut (\n    ")
        output.write(",\n    ".join(connections))
        output.write("\n  );\n\nendmodule\n")

    with open(os.path.join(arguments.out, "xcheck_ports.sv"), "w") as output:
        output.write("package xcheck_ports;\n")
        output.write(f"  localparam int CONTROLS = {len(controls)};\n")
        output.write(f"  localparam int OTHERS = {len(others)};\n")
        names = ", ".join(f'"{bit}"' for bit in controls)
        output.write(f"  localparam string CONTROL_NAME [CONTROLS] = '{{{names}}};\n")
        output.write("endpackage\n")
    print(f"{module.name}: {len(controls)} control output bits: {' '.join(controls)}")


if __name__ == "__main__":
    main()
