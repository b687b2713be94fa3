#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

TARGETS = {
    "cqe_slice": {"utilization": 0.53, "tolerance": 0.02, "max_layer": "M5", "chains": {"clk": 8},
                  "async_inputs": []},
    "cqe_top": {"max_layer": "M7", "chains": {"clk": 8, "pb_clk": 2}, "max_channel": 12.0,
                "async_inputs": ["rst_n", "pb_rst_n"]},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOCK_PASS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    text = open(path).read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["dbu"] for value in die.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((float(x) / design["dbu"], float(y) / design["dbu"], int(count) * float(step) / design["dbu"]))
    for block in re.split(r"\n(?=(?:COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;)", text):
        section = block.split(" ", 1)[0]
        body = block.split("\n", 1)[1] if "\n" in block else ""
        body = body.split("\nEND ")[0]
        for entry in re.split(r";\s*\n", body):
            entry = " ".join(entry.split())
            if not entry.startswith("- "):
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][unescape(name)] = (master, float(x) / design["dbu"], float(y) / design["dbu"], orient)
            elif section == "PINS":
                name = unescape(entry.split()[1])
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                if match and "+ SPECIAL" not in entry:
                    layer = match.group(1)
                    x = float(match.group(6)) / design["dbu"]
                    y = float(match.group(7)) / design["dbu"]
                    design["pins"][name] = (layer, x, y)
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:NEW|ROUTED|FIXED) (M\d)", entry))
            elif section == "NETS":
                name = unescape(entry.split()[1])
                terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
                design["nets"][name] = terms
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def edge_of(die, x, y):
    distances = {"bottom": y - die[1], "top": die[3] - y, "left": x - die[0], "right": die[2] - x}
    return min(distances, key=distances.get)


def check_common(design, sizes, settings, target, checker):
    components = design["components"]
    macros = {name: entry for name, entry in components.items() if sizes.get(entry[0], (0, 0))[0] > 5.0}
    halo = float(settings.get("macro_halo", 0))

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # KEEP-OUTS
    intruders = []
    macro_boxes = [box(name) for name in macros]
    for name, (master, x, y, orient) in components.items():
        if name in macros or master not in sizes:
            continue
        cell = box(name)
        for macro in macro_boxes:
            if cell[0] < macro[2] + halo - 1e-3 and cell[2] > macro[0] - halo + 1e-3 and \
               cell[1] < macro[3] + halo - 1e-3 and cell[3] > macro[1] - halo + 1e-3:
                intruders.append(name)
                break
    checker.check(not intruders, f"no cell within the {halo} um keep-out of a macro ({len(intruders)} inside, e.g. {intruders[:3]})")

    # ROUTING LAYERS
    max_layer = target["max_layer"]
    checker.check(settings.get("max_layer") == max_layer, f"flow routes up to {settings.get('max_layer')}, target {max_layer}")
    pin_layers = {layer for layer, _, _ in design["pins"].values()}
    high = [layer for layer in pin_layers if LAYERS.index(layer) > LAYERS.index(max_layer)]
    checker.check(not high, f"signal pins on {sorted(pin_layers)}, none above {max_layer}")
    top_supply = max(design["special_layers"], key=LAYERS.index) if design["special_layers"] else None
    checker.check(top_supply == max_layer, f"supply grid ends on {top_supply}, target {max_layer}")
    return macros, box


def check_slice(design, sizes, settings, target, checker):
    macros, box = check_common(design, sizes, settings, target, checker)
    die = design["die"]

    # UTILIZATION
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27]
    for name in macros:
        macro = box(name)
        core = [min(core[0], macro[0]), min(core[1], macro[1]), max(core[2], macro[2]), max(core[3], macro[3])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, _, _, _ in design["components"].values() if master in sizes)
    utilization = used / core_area
    checker.check(abs(utilization - target["utilization"]) <= target["tolerance"],
                  f"utilization {utilization:.3f} (cells, taps and macros over the core), target {target['utilization']}")

    # MACRO COLUMNS AND ORIENTATION
    # fakeram pins lie on the west edge of the unflipped macro, so the west column is flipped.
    # The header SRAM stands between the columns at the north end, flipped to face the dispatch side.
    middle = (die[0] + die[2]) / 2
    banks = [name for name, entry in macros.items() if entry[0] == "fakeram_256x128"]
    header = [name for name, entry in macros.items() if entry[0] == "fakeram_256x64"]
    wrong = []
    for name in banks:
        west = box(name)[2] < middle
        if macros[name][3] != ("FN" if west else "N"):
            wrong.append(f"{name} {macros[name][3]}")
    checker.check(len(banks) == 4 and not wrong, f"payload bank pins face the channel ({', '.join(wrong) or 'all'})")
    west_edge = max((box(name)[2] for name in banks if box(name)[2] < middle), default=middle)
    east_edge = min((box(name)[0] for name in banks if box(name)[0] > middle), default=middle)
    checker.check(len(header) == 1 and macros[header[0]][3] == "FN" and
                  box(header[0])[0] > west_edge and box(header[0])[2] < east_edge and
                  box(header[0])[3] >= max(box(name)[3] for name in banks) - 1e-3,
                  "header SRAM between the columns at the north end, facing east")

    # PIN SIDES
    sides = {edge_of(die, x, y) for _, x, y in design["pins"].values()}
    checker.check(sides == {"bottom"}, f"slice pins on the south edge only ({sorted(sides)})")


def check_top(design, sizes, settings, target, checker):
    macros, box = check_common(design, sizes, settings, target, checker)
    die = design["die"]
    slices = sorted((box(name) for name, entry in macros.items() if entry[0] == "cqe_slice"))
    orients = {entry[3] for entry in macros.values() if entry[0] == "cqe_slice"}
    checker.check(len(slices) == 4 and len(orients) == 1, f"four slices in one orientation ({sorted(orients)})")
    channels = [right[0] - left[2] for left, right in zip(slices, slices[1:])]
    checker.check(all(0 < channel <= target["max_channel"] + 1e-3 for channel in channels),
                  f"channels between slices {[round(channel, 3) for channel in channels]} um, at most {target['max_channel']}")
    queue = [entry[3] for entry in macros.values() if entry[0] == "fakeram7_256x32"]
    checker.check(len(queue) == 4 and set(queue) == {"N"}, f"ready-queue SRAMs face west ({queue})")

    # PIN SIDES BY INTERFACE
    expected = [("core_", "bottom"), ("pb_out", "bottom"), ("clk", "bottom"), ("resp_", "right"),
                ("pb_in", "top"), ("pb_clk", "top"), ("rst_n", "top"), ("pb_rst_n", "top"), ("scan_", "top")]
    misplaced = []
    for name, (_, x, y) in design["pins"].items():
        for prefix, side in expected:
            base = name.split("[")[0]
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                if edge_of(die, x, y) != side:
                    misplaced.append(name)
                break
    checker.check(not misplaced, f"pins on their interface's edge ({len(misplaced)} off, e.g. {misplaced[:3]})")

    # CORE GROUPS WEST TO EAST
    spans = []
    for core in range(8):
        xs = []
        for name, (_, x, _) in design["pins"].items():
            match = re.match(r"core_(\w+)\[(\d+)\]$", name)
            if match:
                width = {"park_data": 128, "disp_data": 128, "park_tag": 10}.get(match.group(1), 1)
                if int(match.group(2)) // width == core:
                    xs.append(x)
        spans.append((min(xs), max(xs)) if xs else (0, 0))
    ordered = all(left[1] < right[0] for left, right in zip(spans, spans[1:]))
    checker.check(ordered, "core port groups run west to east in core order, each together")


def trace_scan(design, target, checker):
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for term in terms:
            pin_net[term] = net
    masters = {name: entry[0] for name, entry in design["components"].items()}

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            terms = nets[net]
            for other, pin in terms:
                if other == "PIN":
                    return pin
            driver = None
            for other, pin in terms:
                master = masters.get(other, "")
                for prefix, (input_pin, output_pin) in CLOCK_PASS.items():
                    if master.startswith(prefix) and pin == output_pin:
                        driver = (other, input_pin)
            if driver is None:
                return None
            net = pin_net.get(driver)
        return None

    def sinks(net):
        # Repair may put buffers into a chain or in front of a port.
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for other, pin in nets.get(current, []):
                master = masters.get(other, "")
                if (master.startswith("BUF") or master.startswith("INV")) and pin == "A":
                    output = pin_net.get((other, "Y"))
                    if output:
                        pending.append(output)
                else:
                    found.append((other, pin))
        return found

    chains = {}
    problems = []
    for net, terms in nets.items():
        starts = [pin for other, pin in terms if other == "PIN" and pin.startswith("scan_in")]
        if not starts:
            continue
        members = []
        current = net
        end = None
        for _ in range(100000):
            reached = sinks(current)
            next_flops = [other for other, pin in reached if pin == "SI" and masters.get(other, "").startswith("SDF")]
            ports = [pin for other, pin in reached if other == "PIN" and pin.startswith("scan_out")]
            if ports:
                end = ports[0]
            if not next_flops or len(next_flops) > 1:
                break
            members.append(next_flops[0])
            current = pin_net.get((next_flops[0], "QN"))
            if current is None:
                break
        if not members:
            continue
        clocks = {clock_root(inst) for inst in members}
        if end is None:
            problems.append(f"{starts[0]} ends on no scan_out")
        if len(clocks) != 1:
            problems.append(f"{starts[0]} mixes clocks {sorted(map(str, clocks))}")
        last_d = pin_net.get((members[-1], "D"))
        if last_d and any(other == "PIN" and pin in target["async_inputs"] for other, pin in nets[last_d]):
            problems.append(f"{starts[0]} ends on a synchroniser's first stage {members[-1]}")
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        chains.setdefault(clock, []).append(len(members))
    counts = {clock: len(lengths) for clock, lengths in chains.items()}
    checker.check(counts == target["chains"], f"scan chains by clock {counts}, target {target['chains']}")
    checker.check(not problems, f"every chain ends on a port, keeps one clock and avoids synchroniser inputs ({problems[:3]})")
    unchained = [name for name, master in masters.items()
                 if master.startswith("SDF") and (name, "SI") not in pin_net]
    plain = [name for name, master in masters.items() if master.startswith("DFF")]
    checker.check(not unchained and not plain, f"every flop is a stitched scan flop ({len(plain)} plain, {len(unchained)} unstitched)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="the block's setup.tcl (default flow/BLOCK/setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the slice abstract")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) + glob.glob(os.path.join(platform, "fakeram*.lef"))
    sizes = read_lef_sizes(lefs + arguments.lef)
    settings = read_settings(arguments.settings or os.path.join("flow", arguments.block, "setup.tcl"))
    design = read_def(arguments.def_file)
    target = TARGETS[arguments.block]

    checker = Checker()
    if arguments.block == "cqe_slice":
        check_slice(design, sizes, settings, target, checker)
    else:
        check_top(design, sizes, settings, target, checker)
    trace_scan(design, target, checker)
    print(f"{checker.failures} failed" if checker.failures else "floorplan and scan targets met")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
