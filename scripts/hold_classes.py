#!/usr/bin/env python3
"""Group a level's hold cells by the endpoints that they serve.

Reads the table of scripts/hold_paths.tcl (the worst hold path into each
endpoint at FF) and prints, for each class of endpoint, the endpoints, those
with hold cells on their path, the distinct hold cells and the mean launching
and capturing clock arrivals of the padded paths. An input port's launch is
its input delay's reference arrival.
"""
import argparse
import collections
import re
import sys


def endpoint_class(endpoint, startpoint):
    instance, _, pin = endpoint.rpartition("/")
    start_instance = startpoint.rpartition("/")[0]
    if instance.endswith(".u_ram"):
        return "SRAM inputs"
    if re.match(r"u_slice\d$", instance):
        return "slice inputs"
    if re.match(r"u_slice\d$", start_instance):
        return "from slice outputs"
    if "/" not in startpoint:
        return "from input ports"
    if "/" not in endpoint:
        return "output ports"
    if pin == "SI":
        return "scan links"
    if instance.startswith("u_pass_through"):
        return "pass-through"
    if "crossbar" in instance or instance.startswith("g_core"):
        return "crossbars and core ports"
    return "other registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table", help="output of scripts/hold_paths.tcl")
    arguments = parser.parse_args()

    groups = collections.defaultdict(lambda: {"ends": 0, "padded": 0, "cells": set(), "launch": [], "capture": []})
    ports = collections.defaultdict(lambda: {"ends": 0, "padded": 0, "cells": set()})
    with open(arguments.table) as table:
        next(table)
        for line in table:
            endpoint, startpoint, _, launch, capture, _, names = line.rstrip("\n").split("\t")
            kind = endpoint_class(endpoint, startpoint)
            cells = [name for name in names.split(",") if name]
            group = groups[kind]
            group["ends"] += 1
            if cells:
                group["padded"] += 1
                group["cells"].update(cells)
                group["launch"].append(float(launch))
                group["capture"].append(float(capture))
            if kind == "from input ports":
                port = ports[re.sub(r"\[.*", "", startpoint)]
                port["ends"] += 1
                port["padded"] += 1 if cells else 0
                port["cells"].update(cells)

    print("class | endpoints | padded | hold cells | launch ps | capture ps")
    every = set()
    for kind, group in sorted(groups.items(), key=lambda item: -len(item[1]["cells"])):
        padded = group["padded"]
        launch = sum(group["launch"]) / padded if padded else float("nan")
        capture = sum(group["capture"]) / padded if padded else float("nan")
        print("%s | %d | %d | %d | %.1f | %.1f" % (kind, group["ends"], padded, len(group["cells"]), launch, capture))
        every |= group["cells"]
    print("all | %d | %d | %d | |" % (sum(group["ends"] for group in groups.values()),
                                      sum(group["padded"] for group in groups.values()), len(every)))
    print("input port | endpoints | padded | hold cells")
    for name, port in sorted(ports.items(), key=lambda item: -len(item[1]["cells"])):
        if port["cells"]:
            print("%s | %d | %d | %d" % (name, port["ends"], port["padded"], len(port["cells"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
