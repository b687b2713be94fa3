#!/usr/bin/env python3
"""Compare two extractions of one routed layout, net by net and layer by layer.

Each SPEF gives every net's capacitance (to ground and coupling), resistance
and the Elmore delay of its wires from the driver to its farthest load, pin
capacitance left out. The DEF's routes give each net's wire length on each
layer and its vias, from which the resistance and capacitance per um of each
layer are fitted by least squares.
"""
import argparse
import collections
import gzip
import math
import re
import sys

import numpy


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


# SPEF

def read_spef(path):
    """Per net: total C (pF), coupling C (pF), total R (ohm), wire Elmore (ps) and its load."""
    names = {}
    nets = {}
    section = None
    net = None
    with open_text(path) as spef:
        for line in spef:
            line = line.strip()
            if not line:
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if re.match(r"\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = plain(value)
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": expand(fields[1], names), "total": float(fields[2]),
                       "driver": None, "loads": [], "ground": collections.defaultdict(float),
                       "coupling": 0.0, "couplings": [], "resistors": []}
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[net["name"]] = summarize(net)
                net = None
                section = None
            elif section == "conn":
                fields = line.split()
                node = expand(fields[1], names)
                direction = fields[2]
                if (fields[0] == "*I" and direction == "O") or (fields[0] == "*P" and direction == "I"):
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["ground"][expand(fields[1], names)] += float(fields[2])
                else:
                    net["couplings"].append((expand(fields[1], names), expand(fields[2], names), float(fields[3])))
                    net["coupling"] += float(fields[3])
            elif section == "res":
                fields = line.split()
                net["resistors"].append((expand(fields[1], names), expand(fields[2], names), float(fields[3])))
    return nets


def expand(token, names):
    if token.startswith("*"):
        key, _, rest = token.partition(":")
        base = names.get(key, key)
        return base + (":" + rest if rest else "")
    return plain(token)


def summarize(net):
    graph = collections.defaultdict(list)
    resistance = 0.0
    for first, second, ohms in net["resistors"]:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
        resistance += ohms
    # a coupling counts as grounded at this net's own node, as the timer takes it
    own = set(graph) | set(net["ground"]) | set(net["loads"]) | {net["driver"]}
    for first, second, farads in net["couplings"]:
        node = second if second in own and first not in own else first
        net["ground"][node] += farads
    elmore = 0.0
    worst_load = ""
    driver = net["driver"]
    if driver in graph:
        # spanning tree from the driver; a loop's closing resistor is dropped
        parent = {driver: (None, 0.0)}
        order = [driver]
        for node in order:
            for other, ohms in graph[node]:
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
        downstream = {node: net["ground"].get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {driver: 0.0}
        for node in order[1:]:
            up, ohms = parent[node]
            delay[node] = delay[up] + ohms * downstream[node]
        for load in net["loads"]:
            if load in delay and delay[load] > elmore:
                elmore = delay[load]
                worst_load = load
    return {"total": net["total"], "coupling": net["coupling"], "resistance": resistance,
            "elmore": elmore, "load": worst_load}


# DEF

def read_def_routes(path, cut_below):
    """Per net: wire length in um by routing layer, vias by lower routing layer."""
    nets = {}
    vias = {}
    units = 1000.0
    in_nets = False
    in_vias = False
    current = None
    via_name = None
    statement = []
    with open_text(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("VIAS "):
                in_vias = True
            elif text.startswith("END VIAS"):
                in_vias = False
            elif in_vias:
                if text.startswith("- "):
                    via_name = text.split()[1]
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match and via_name:
                    vias[via_name] = match.group(1)
                match = re.search(r"\+ RECT (\S+)", text)
                if match and via_name and via_name not in vias and match.group(1) in cut_below:
                    vias[via_name] = cut_below[match.group(1)]
            elif re.match(r"^NETS \d+", text):
                in_nets = True
            elif text.startswith("END NETS"):
                if statement:
                    add_routes(nets, current, " ".join(statement), vias, units)
                in_nets = False
            elif in_nets:
                statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement)
                    statement = []
                    match = re.match(r"- (\S+)", whole)
                    if match:
                        current = plain(match.group(1))
                        add_routes(nets, current, whole, vias, units)
    return nets


def add_routes(nets, name, text, vias, units):
    record = nets.setdefault(name, {"length": collections.Counter(), "vias": collections.Counter()})
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        tokens = re.findall(r"\(([^)]*)\)|(\S+)", part)
        layer = None
        last = None
        skip_point = False
        for point, word in tokens:
            if point:
                if skip_point:
                    skip_point = False
                    continue
                values = point.split()
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    record["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif layer is None:
                layer = word
            elif word == "RECT":
                skip_point = True
            elif word in vias:
                record["vias"][vias[word]] += 1
            else:
                match = re.match(r"VIA(\d)(\d)", word)
                if match:
                    record["vias"]["M" + match.group(1)] += 1


# COMPARISON

def fit(rows, values, columns):
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(values, dtype=float)
    keep = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, keep], target, rcond=None)
    result = dict.fromkeys(columns, float("nan"))
    for index, value in zip(keep, solution):
        result[columns[index]] = value
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--long", type=float, default=150.0, help="a net at least this long (um) is listed")
    parser.add_argument("--list", type=int, default=8, help="long nets listed")
    parser.add_argument("--nets-out", help="per-net table, tab-separated")
    arguments = parser.parse_args()

    layers = arguments.layers.split()
    cut_below = {}
    for index in range(1, 10):
        cut_below["V%d" % index] = "M%d" % index
    routes = read_def_routes(arguments.def_file, cut_below)
    flow = read_spef(arguments.flow)
    signoff = read_spef(arguments.signoff)
    names = sorted(set(flow) & set(signoff) & set(routes))
    print("NETS flow %d sign-off %d routed %d in all three %d" % (len(flow), len(signoff), len(routes), len(names)))

    # per layer: fitted R (ohm/um) and C (fF/um), and R per via
    columns = layers + ["V_" + layer for layer in layers]
    length_rows = []
    resistance_rows = []
    for name in names:
        record = routes[name]
        lengths = [record["length"].get(layer, 0.0) for layer in layers]
        via_counts = [record["vias"].get(layer, 0) for layer in layers]
        if sum(lengths) <= 0:
            continue
        length_rows.append((name, lengths, via_counts))
    for label, source in (("flow", flow), ("sign-off", signoff)):
        capacitance = fit([lengths for _, lengths, _ in length_rows],
                          [source[name]["total"] * 1000.0 for name, _, _ in length_rows], layers)
        resistance = fit([lengths + vias for _, lengths, vias in length_rows],
                         [source[name]["resistance"] for name, _, _ in length_rows], columns)
        print("FIT %s C fF/um %s" % (label, " ".join("%s=%.4f" % (layer, capacitance[layer]) for layer in layers)))
        print("FIT %s R ohm/um %s" % (label, " ".join("%s=%.2f" % (layer, resistance[layer]) for layer in layers)))
        print("FIT %s R ohm/via %s" % (label, " ".join("%s=%.2f" % (layer, resistance["V_" + layer])
                                                          for layer in layers)))

    # totals by the layer that carries most of a net
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, lengths, _ in length_rows:
        total = sum(lengths)
        main_layer = layers[max(range(len(layers)), key=lambda index: lengths[index])]
        group = "%s, %s" % (main_layer, "long" if total >= arguments.long else "short")
        entry = classes[group]
        entry[0] += 1
        entry[1] += total
        entry[2] += flow[name]["total"] * 1000.0
        entry[3] += signoff[name]["total"] * 1000.0
        entry[4] += flow[name]["resistance"]
        entry[5] += signoff[name]["resistance"]
        entry[6] += flow[name]["elmore"]
        entry[7] += signoff[name]["elmore"]
    print("CLASS main layer, length | nets | wire um | C flow fF | C sign-off fF | R flow ohm | R sign-off ohm "
          "| Elmore flow ps | Elmore sign-off ps")
    for group in sorted(classes):
        entry = classes[group]
        print("CLASS %s | %d | %.0f | %.1f | %.1f | %.0f | %.0f | %.1f | %.1f" % (group, *entry))
    sums = [sum(entry[index] for entry in classes.values()) for index in range(8)]
    print("CLASS all | %d | %.0f | %.1f | %.1f | %.0f | %.0f | %.1f | %.1f" % tuple(sums))

    longest = sorted(length_rows, key=lambda row: -sum(row[1]))[:arguments.list]
    print("LONG net | um | C flow fF | C sign-off fF | coupling flow/sign-off fF | R flow/sign-off ohm "
          "| Elmore flow/sign-off ps")
    for name, lengths, _ in longest:
        one = flow[name]
        two = signoff[name]
        print("LONG %s | %.0f | %.1f | %.1f | %.1f/%.1f | %.0f/%.0f | %.1f/%.1f" % (
            name, sum(lengths), one["total"] * 1000, two["total"] * 1000, one["coupling"] * 1000,
            two["coupling"] * 1000, one["resistance"], two["resistance"], one["elmore"], two["elmore"]))

    if arguments.nets_out:
        with open(arguments.nets_out, "w") as out:
            out.write("net\tum\tC_flow_fF\tC_signoff_fF\tR_flow\tR_signoff\telmore_flow_ps\telmore_signoff_ps\n")
            for name, lengths, _ in length_rows:
                out.write("%s\t%.2f\t%.3f\t%.3f\t%.1f\t%.1f\t%.2f\t%.2f\n" % (
                    name, sum(lengths), flow[name]["total"] * 1000, signoff[name]["total"] * 1000,
                    flow[name]["resistance"], signoff[name]["resistance"], flow[name]["elmore"],
                    signoff[name]["elmore"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
