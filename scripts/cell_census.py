#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_classes import endpoint_class  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(DECAP|FILLER)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")

# NAMES GIVEN AFTER SYNTHESIS
# Each cell that the layout adds is known by the name that its step gives it.
ADDED_NAMES = [
    ("clock tree", re.compile(r"^clkbuf_")),
    ("clock tree", re.compile(r"_clock_buffer(_feed_\d+|_trim_\d+)?$")),
    ("clock tree", re.compile(r"_split_buffer$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^rebuffer\d+$")),
    ("electrical repair", re.compile(r"^(load_slew|max_length)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("port buffers", re.compile(r"_port_buffer$")),
    ("scan enable tree", re.compile(r"^scan_enable_l\d+_\d+_buffer$")),
    ("long-wire repeaters", re.compile(r"_repeater$")),
    ("pass-through drivers", re.compile(r"^u_pass_through\.north_drive_\d+$")),
    ("ECO cells", re.compile(r"^u_arbiter\.(eco_\w+|park_loss_count\[\d+\]\$_\w+)$")),
    ("spare cells", re.compile(r"^eco_spare_")),
    ("clock tree", re.compile(r"^clk_root_delay_\d+$")),
]

CLASSES = ["combinational logic", "registers", "clock gates", "tie cells", "clock tree", "hold", "setup repair",
           "electrical repair", "port buffers", "scan enable tree", "long-wire repeaters", "pass-through drivers",
           "ECO cells", "spare cells", "tap cells", "SRAMs", "slices"]


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components {name: master} and the connections of every net, [(instance or PIN, pin)]."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", line)
                if match:
                    section = match.group(1)
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
                if not match:
                    raise CensusError(f"{path}: component not read: {text[:80]}")
                components[plain(match.group(1))] = match.group(2)
            else:
                match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
                if not match:
                    raise CensusError(f"{path}: net not read: {text[:80]}")
                head = match.group(2).split(" + ")[0].split("+ ")[0]
                nets[plain(match.group(1))] = [(plain(inst), pin)
                                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not components:
        raise CensusError(f"{path}: no COMPONENTS section")
    return components, nets


def read_netlist(path):
    names = set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                names.add(plain(match.group(2)))
    if not names:
        raise CensusError(f"{path}: no instances")
    return names


# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates to the
# clock pins that end it, with the buffer levels and gates passed.
def trace_clocks(clocks, components, nets):
    loads = collections.defaultdict(list)
    outputs = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components.get(inst, "")
            if (BUFFER.match(master) and pin == "Y") or (CLOCK_GATE.match(master) and pin == "GCLK"):
                outputs[inst] = net
            else:
                loads[net].append((inst, pin))
    network = {}
    sinks = {}
    for clock in clocks:
        root = next((net for net, connections in nets.items() if ("PIN", clock) in connections), None)
        if root is None:
            continue
        frontier = [(root, 0, 0)]
        sinks[clock] = []
        while frontier:
            net, levels, gates = frontier.pop()
            for inst, pin in loads[net]:
                master = components[inst]
                if BUFFER.match(master) and pin == "A" and inst in outputs:
                    network[inst] = clock
                    frontier.append((outputs[inst], levels + 1, gates))
                elif CLOCK_GATE.match(master) and pin == "CLK" and inst in outputs:
                    network[inst] = clock
                    frontier.append((outputs[inst], levels, gates + 1))
                else:
                    sinks[clock].append((inst, pin, levels, gates))
    if not sinks:
        raise CensusError(f"none of the clocks {' '.join(clocks)} has a port net")
    return network, sinks


# CELL CLASSES
def classify(components, synthesized, network):
    classes = {}
    problems = []
    for name, master in components.items():
        if FILL.match(master):
            continue
        if master.startswith("TAPCELL"):
            kind = "tap cells"
        elif not STANDARD_CELL.search(master):
            kind = "slices" if master == "cqe_slice" else "SRAMs"
        elif name in synthesized:
            if REGISTER.match(master):
                kind = "registers"
            elif CLOCK_GATE.match(master):
                kind = "clock gates"
            elif name in network:
                kind = "clock tree"
            else:
                kind = "combinational logic"
        elif master.startswith("TIE") and not name.startswith("eco_spare_"):
            kind = "tie cells"
        else:
            kinds = {kind for kind, pattern in ADDED_NAMES if pattern.search(name)}
            if len(kinds) != 1:
                problems.append(f"{name} ({master}): " + ("matches " + ", ".join(sorted(kinds)) if kinds
                                                          else "not synthesized and named by no known step"))
                continue
            kind = kinds.pop()
        if kind == "clock tree" and name not in network:
            problems.append(f"{name} ({master}): named as a clock tree cell but drives no clock net")
            continue
        if kind not in ("clock tree", "clock gates") and name in network:
            problems.append(f"{name} ({master}): drives a clock net but is named as {kind}")
            continue
        # setup repair takes the delay cells too once hold repair has freed them
        if master.startswith("HB") and kind not in ("hold", "setup repair"):
            problems.append(f"{name} ({master}): a delay cell named as {kind}")
            continue
        classes[name] = kind
    if problems:
        raise CensusError("cells that cannot be classed:\n  " + "\n  ".join(problems))
    return classes


def hold_cell_classes(path, hold_names):
    """Each hold cell's endpoint class from the worst hold paths, or 'several' or 'no worst path'."""
    served = collections.defaultdict(set)
    with open(path) as table:
        header = next(table, "").rstrip("\n").split("\t")
        if header[:1] != ["endpoint"] or "names" not in header:
            raise CensusError(f"{path}: not a hold path table")
        rows = 0
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CensusError(f"{path}: line not read: {line[:80]}")
            row = dict(zip(header, fields))
            kind = endpoint_class(row["endpoint"], row["startpoint"])
            for name in row["names"].split(","):
                if name:
                    served[plain(name)].add(kind)
            rows += 1
    if rows == 0:
        raise CensusError(f"{path}: no endpoints")
    unknown = set(served) - set(hold_names)
    if unknown:
        raise CensusError(f"{path}: hold cells that the DEF lacks: {' '.join(sorted(unknown)[:5])}")
    result = {}
    for name in hold_names:
        kinds = served.get(name, set())
        result[name] = kinds.pop() if len(kinds) == 1 else ("several classes" if kinds else "on no worst path")
    return result, rows


def read_arrivals(path):
    arrivals = collections.defaultdict(dict)
    with open(path) as table:
        if next(table, "").rstrip("\n").split("\t") != ["clock", "pin", "arrival"]:
            raise CensusError(f"{path}: not a clock arrival table")
        for line in table:
            clock, pin, arrival = line.rstrip("\n").split("\t")
            try:
                value = float(arrival)
            except ValueError:
                raise CensusError(f"{path}: {pin} has no arrival ({arrival})")
            arrivals[clock][plain(pin).rpartition("/")[0]] = value
    if not arrivals:
        raise CensusError(f"{path}: no clock pins")
    return arrivals


def read_power(path, report, components):
    power = {}
    with open(path) as table:
        header = next(table, "").rstrip("\n").split("\t")
        if header != ["instance", "master", "internal", "switching", "leakage", "total"]:
            raise CensusError(f"{path}: not a power table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name = plain(fields[0])
            if name not in components:
                raise CensusError(f"{path}: {name} is not in the DEF")
            try:
                power[name] = [float(value) * 1e3 for value in fields[2:6]]
            except (ValueError, IndexError):
                raise CensusError(f"{path}: line not read: {line[:80]}")
    missing = set(components) - set(power)
    if missing:
        raise CensusError(f"{path}: {len(missing)} cells of the DEF have no power, e.g. {sorted(missing)[0]}")
    groups = {}
    origins = {}
    with open(report) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
            elif len(fields) == 3 and fields[0] == "Pins":
                origins[fields[1]] = int(fields[2])
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise CensusError(f"{report}: power groups missing")
    if origins.get("user", 0) == 0 or set(origins) - {"user", "clock"}:
        raise CensusError(f"{report}: pins without workload activity: {origins}")
    return power, groups, origins


def table(lines, title, header, rows):
    lines.append("")
    lines.append(title)
    lines.append(" | ".join(header))
    for row in rows:
        lines.append(" | ".join(str(value) for value in row))


def main():
    parser = argparse.ArgumentParser(description="Census of a routed level: cells by kind, clock trees, power.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pb_clk"], help="clock ports to trace")
    parser.add_argument("--cells-only", action="store_true", help="classify the cells and stop")
    parser.add_argument("--hold-paths", help="worst hold path table of scripts/hold_paths.tcl")
    parser.add_argument("--arrivals", nargs=2, action="append", metavar=("CORNER", "TABLE"), default=[],
                        help="clock arrival table of scripts/census.tcl, per corner")
    parser.add_argument("--power", nargs=2, metavar=("TABLE", "REPORT"), help="power by instance and by group")
    parser.add_argument("--signoff-report", help="sign-off report.json of the same layout")
    parser.add_argument("--out", help="folder for census.txt and census.json")
    arguments = parser.parse_args()
    if not arguments.cells_only:
        for option in ("hold_paths", "power", "signoff_report"):
            if getattr(arguments, option) is None:
                parser.error(f"--{option.replace('_', '-')} is needed unless --cells-only")
        if not arguments.arrivals:
            parser.error("--arrivals is needed unless --cells-only")

    lines = [f"CENSUS {arguments.level} from {arguments.def_file}"]
    record = {"level": arguments.level, "def": arguments.def_file}
    try:
        components, nets = read_def(arguments.def_file)
        synthesized = read_netlist(arguments.netlist)
        network, sinks = trace_clocks(arguments.clocks, components, nets)
        classes = classify(components, synthesized, network)

        # CELLS
        fill = collections.Counter(FILL.match(master).group(1) for master in components.values() if FILL.match(master))
        counts = collections.Counter(classes.values())
        placed = len(classes)
        if sum(counts.values()) != placed or placed + sum(fill.values()) != len(components):
            raise CensusError("classes do not add up to the placed cells")
        removed = len(synthesized - set(components))
        table(lines, "Cells", ["kind", "cells"],
              [("synthesized (netlist instances)", len(synthesized)),
               ("synthesized and no longer placed", removed),
               ("placed without fill", placed)]
              + [("left out: " + kind, count) for kind, count in sorted(fill.items())]
              + [("placed without taps and macros", placed - counts["tap cells"] - counts["SRAMs"] - counts["slices"])])
        table(lines, "Placed cells by kind", ["kind", "cells"],
              [(kind, counts[kind]) for kind in CLASSES] + [("all", placed)])
        record["cells"] = {"synthesized": len(synthesized), "removed": removed, "placed": placed,
                           "fill": dict(fill), "kinds": {kind: counts[kind] for kind in CLASSES}}
        if arguments.cells_only:
            lines.append("")
            lines.append("Hold classes, trees and power not run (--cells-only)")
            return finish(lines, record, arguments, 0)

        # HOLD CELLS BY ENDPOINT CLASS
        hold_names = [name for name, kind in classes.items() if kind == "hold"]
        by_endpoint, endpoints = hold_cell_classes(arguments.hold_paths, hold_names)
        hold_counts = collections.Counter(by_endpoint.values())
        table(lines, f"Hold cells by the endpoints of the worst hold paths at FF ({endpoints} endpoints)",
              ["endpoint class", "hold cells"],
              sorted(hold_counts.items(), key=lambda item: -item[1]) + [("all", len(hold_names))])
        record["hold"] = dict(hold_counts)

        # CLOCK TREES
        rows = []
        record["trees"] = {}
        for clock, ends in sinks.items():
            registers = [(inst, levels, gates) for inst, pin, levels, gates in ends
                         if REGISTER.match(components[inst])]
            macros = [(inst, levels) for inst, pin, levels, gates in ends
                      if not STANDARD_CELL.search(components[inst])]
            if not registers:
                raise CensusError(f"clock {clock} reaches no register")
            depth = [levels for _, levels, _ in registers]
            gates = max(gates for _, _, gates in registers)
            cells = sum(1 for inst, owner in network.items() if owner == clock and BUFFER.match(components[inst]))
            entry = {"registers": len(registers), "macro_pins": len(macros), "buffers": cells,
                     "depth_min": min(depth), "depth_max": max(depth), "gates_max": gates}
            for corner, path in arguments.arrivals:
                arrivals = read_arrivals(path)
                if clock not in arrivals:
                    raise CensusError(f"{path}: no arrivals of {clock}")
                values = []
                for inst, _, _ in registers:
                    if inst not in arrivals[clock]:
                        raise CensusError(f"{path}: register {inst} of {clock} has no arrival")
                    values.append(arrivals[clock][inst])
                macro_values = [arrivals[clock][inst] for inst, _ in macros if inst in arrivals[clock]]
                entry[corner] = {"min": min(values), "mean": statistics.mean(values), "max": max(values)}
                if macro_values:
                    entry[corner]["macro_min"] = min(macro_values)
                    entry[corner]["macro_max"] = max(macro_values)
                rows.append((clock, corner, len(registers), cells, f"{min(depth)}-{max(depth)}", gates,
                             "%.1f" % min(values), "%.1f" % statistics.mean(values), "%.1f" % max(values),
                             ("%.1f-%.1f" % (min(macro_values), max(macro_values))) if macro_values else "-"))
            record["trees"][clock] = entry
        table(lines, "Clock trees (buffer levels from the port to each register; late rising arrival in ps)",
              ["clock", "corner", "registers", "buffers", "levels", "gates", "min", "mean", "max", "macro pins"], rows)

        # POWER
        power, groups, origins = read_power(arguments.power[0], arguments.power[1], components)
        split = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for name, values in power.items():
            kind = classes.get(name, "fill and decap")
            if kind == "ECO cells":
                kind = "registers" if REGISTER.match(components[name]) else "other logic"
            group = {"clock tree": "clock tree", "clock gates": "clock gates", "hold": "hold cells",
                     "registers": "registers", "SRAMs": "SRAMs", "slices": "slices",
                     "fill and decap": "fill and decap"}.get(kind, "other logic")
            for index, value in enumerate(values):
                split[group][index] += value
        order = ["clock tree", "clock gates", "hold cells", "registers", "other logic", "fill and decap", "SRAMs",
                 "slices"]
        order = [group for group in order if group in split]
        total = [sum(split[group][index] for group in order) for index in range(4)]
        table(lines, "Power at TT on the workload by cell group, mW (internal, switching, leakage, total)",
              ["group", "internal", "switching", "leakage", "total"],
              [(group, *("%.4f" % value for value in split[group])) for group in order]
              + [("all", *("%.4f" % value for value in total))])
        with open(arguments.signoff_report) as handle:
            figures = json.load(handle).get("figures", {})
        keys = {"Clock": "clock_power_mw", "Sequential": "sequential_power_mw",
                "Combinational": "combinational_power_mw", "Macro": "macro_power_mw", "Total": "power_mw"}
        for key in keys.values():
            if key not in figures:
                raise CensusError(f"{arguments.signoff_report}: no {key}")
        table(lines, "Power groups of the timer, mW, beside the sign-off report's",
              ["group", "this session", "sign-off"],
              [(group, "%.3f" % groups[group][3], "%.3f" % figures[key]) for group, key in keys.items()])
        lines.append(f"Pins by activity origin: {origins}")
        if "placed_cells" in figures:
            lines.append(f"Sign-off placed_cells {figures['placed_cells']:.0f}, synth_cells {figures['synth_cells']:.0f}")
        record["power"] = {group: split[group] for group in order}
        record["power_groups"] = {group: groups[group] for group in keys}
        record["signoff"] = {key: figures[key] for key in keys.values()}
    except (CensusError, OSError) as error:
        lines.append(f"FAIL {error}")
        return finish(lines, record, arguments, 1)
    return finish(lines, record, arguments, 0)


def finish(lines, record, arguments, status):
    if status == 0:
        lines.append("")
        lines.append("PASS every placed cell classed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "census.txt"), "w") as handle:
            handle.write(text)
        if status == 0:
            with open(os.path.join(arguments.out, "census.json"), "w") as handle:
                json.dump(record, handle, indent=1)
    return status


if __name__ == "__main__":
    sys.exit(main())
