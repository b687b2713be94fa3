#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance connected elsewhere.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", required=True, help="instance name without escape")
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net or constant to connect")
    target.add_argument("--pin-net", help="connect to the net on this other pin of the same instance")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    statement = re.compile(r"(\s\\?" + re.escape(arguments.instance) + r"\s+\()([^;]*)(;)")
    match = statement.search(text)
    if not match:
        sys.exit(f"instance {arguments.instance} not found in {arguments.netlist}")
    body = match.group(2)
    net = arguments.net
    if arguments.pin_net:
        other = re.search(r"\.\s*" + arguments.pin_net + r"\s*\(([^()]*)\)", body)
        if not other:
            sys.exit(f"pin {arguments.pin_net} of {arguments.instance} is not connected")
        net = other.group(1)
    pin = re.compile(r"(\.\s*" + arguments.pin + r"\s*\()([^()]*)(\))")
    if not pin.search(body):
        sys.exit(f"pin {arguments.pin} of {arguments.instance} is not connected")
    old = pin.search(body).group(2).strip()
    body = pin.sub(lambda found: found.group(1) + net + found.group(3), body, count=1)
    with open(arguments.output, "w") as output:
        output.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"{arguments.instance}.{arguments.pin}: {old} -> {net.strip()}")


if __name__ == "__main__":
    main()
