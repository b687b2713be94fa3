#!/usr/bin/env python3
"""Compare the slice's or the top's timing model with its routed level at one corner, or read such reports back."""

import argparse
import bisect
import re
import statistics
import sys

CORNERS = ("ss", "tt", "ff")
INPUT_CLASSES = (
    ("park", re.compile(r"park_")),
    ("dispatch", re.compile(r"disp_")),
    ("responses", re.compile(r"resp_")),
    ("ready", re.compile(r"ready_")),
    ("control", re.compile(r"(rst_n|scan_|slice_index)")),
)
ROWS = [(name, check) for name, _ in INPUT_CLASSES for check in ("setup", "hold")]
ROWS += [("outputs", "max"), ("outputs", "min")]
SECTIONS = ("SLEWS AND LOADS", "ARC CLASSES", "TOP SLACK AT THE SLICE PINS", "WORST OPTIMISTIC ARCS",
            "UNTIMED PINS", "VERDICT")
# The top's slack on paths into the slices (checks at their inputs) and out
# of them (through their outputs), against the model's arcs of that kind
BOUNDARY = (("setup_into_slices", ("setup",)), ("hold_into_slices", ("hold",)),
            ("setup_out_of_slices", ("max",)), ("hold_out_of_slices", ("min",)))


class Failure(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+)', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Failure(f"Liberty: unreadable text at offset {position}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)
    if position != len(text):
        raise Failure(f"Liberty: unreadable text at offset {position}")


def parse_group(stream, name, args):
    """A group as (name, args, attributes, subgroups); values stay strings."""
    attributes = {}
    groups = []
    for token in stream:
        if token == "}":
            return (name, args, attributes, groups)
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise Failure(f"Liberty: no ';' after {token}")
            attributes[token] = value.strip('"')
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                groups.append(parse_group(stream, token, values))
            elif after == ";":
                attributes.setdefault(token, values)
            else:
                raise Failure(f"Liberty: unexpected {after} after {token}")
        else:
            raise Failure(f"Liberty: unexpected {following} after {token}")
    raise Failure(f"Liberty: group {name} not closed")


def read_liberty(path, cell_name, clocks=("clk",)):
    stream = tokens(open(path).read())
    name = next(stream)
    if name != "library" or next(stream) != "(":
        raise Failure(f"{path}: not a Liberty library")
    library_name = next(stream).strip('"')
    if next(stream) != ")" or next(stream) != "{":
        raise Failure(f"{path}: not a Liberty library")
    library = parse_group(stream, "library", [library_name])
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            attributes = group[2]
            variables = [attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in attributes]
            indices = [[float(v) for v in attributes[f"index_{n}"][0].split(",")] for n in (1, 2)
                       if f"index_{n}" in attributes]
            templates[group[1][0]] = (variables, indices)
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {cell_name}")
    pins = {}

    def collect(group):
        for sub in group[3]:
            if sub[0] == "pin":
                pins[sub[1][0]] = arcs_of(sub, templates, path, clocks)
            elif sub[0] == "bus":
                collect(sub)

    collect(cells[0])
    return pins


def table(group, templates, path):
    template = group[1][0]
    if template not in templates:
        raise Failure(f"{path}: table {group[0]} with unknown template {template}")
    variables, indices = templates[template]
    attributes = group[2]
    for n, key in enumerate(("index_1", "index_2")):
        if key in attributes:
            indices = list(indices)
            indices[n] = [float(v) for v in attributes[key][0].split(",")]
    rows = [[float(v) for v in row.split(",")] for row in attributes["values"]]
    if len(variables) == 1:
        rows = [rows[0]]
    return variables, indices, rows


def arcs_of(pin, templates, path, clocks=("clk",)):
    """Constraint and delay tables of one pin, keyed by kind and edge, under each clock if there are several."""
    arcs = {}
    for timing in pin[3]:
        if timing[0] != "timing" or timing[2].get("related_pin") not in clocks:
            continue
        # With one clock the tables are keyed by kind and edge alone
        clock = timing[2]["related_pin"]
        target = arcs if len(clocks) == 1 else arcs.setdefault(clock, {})
        kind = timing[2].get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for sub in timing[3]:
                if sub[0] in ("rise_constraint", "fall_constraint"):
                    target[(check, sub[0].split("_")[0])] = table(sub, templates, path)
        elif kind == "rising_edge":
            # The model writes its early arcs in the groups with an sdf_cond
            delay = "min" if "sdf_cond" in timing[2] else "max"
            for sub in timing[3]:
                if sub[0] in ("cell_rise", "cell_fall"):
                    target[(delay, sub[0].split("_")[1])] = table(sub, templates, path)
    return {key: value for key, value in arcs.items() if value != {}}


def segment(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(arc, values):
    """Bilinear between the table's points, linear beyond its ends."""
    variables, indices, rows = arc
    points = [values[variable] for variable in variables]
    if len(variables) == 1:
        i, t = segment(indices[0], points[0])
        row = rows[0]
        return row[i] if len(row) == 1 else row[i] + t * (row[i + 1] - row[i])
    i, t = segment(indices[0], points[0])
    j, u = segment(indices[1], points[1])
    if len(indices[1]) == 1:
        return rows[i][0] + t * (rows[i + 1][0] - rows[i][0])
    return ((1 - t) * (1 - u) * rows[i][j] + t * (1 - u) * rows[i + 1][j]
            + (1 - t) * u * rows[i][j + 1] + t * u * rows[i + 1][j + 1])


# RECORDS OF THE TWO SESSIONS
def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text}")


def read_records(path, layout):
    """Each line: kind, instance, pin and the numbers that layout gives for the kind."""
    records = {}
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number_of_line}"
            if not fields or fields[0] not in layout:
                raise Failure(f"{where}: unparsed line: {line.rstrip()}")
            kind = fields[0]
            if len(fields) != layout[kind]:
                raise Failure(f"{where}: {len(fields)} fields for {kind}, not {layout[kind]}")
            if kind == "clock":
                key = (kind, fields[1], "clk")
                values = [number(v, where) for v in fields[2:]]
            elif kind in ("untimed", "unloaded"):
                key = (kind, fields[1], fields[2])
                values = fields[3:]
            else:
                key = (kind, fields[1], fields[2])
                values = [number(v, where) for v in fields[3:]]
            if key in records:
                raise Failure(f"{where}: {kind} {fields[1]}/{fields[2]} given twice")
            records[key] = values
    if not records:
        raise Failure(f"{path}: no records")
    return records


TOP_LAYOUT = {"clock": 6, "input": 11, "output": 13, "untimed": 4, "unloaded": 3, "boundary": 7}
SLICE_LAYOUT = {"input": 7, "output": 7}
EDGES = (("rise", "max"), ("fall", "max"), ("rise", "min"), ("fall", "min"))


def class_of(pin):
    for name, pattern in INPUT_CLASSES:
        if pattern.match(pin):
            return name
    raise Failure(f"pin {pin} fits no class")


# COMPARISON
def compare(args):
    model = read_liberty(args.lib, "cqe_slice")
    top = read_records(args.top, TOP_LAYOUT)
    slice_ = read_records(args.slice, SLICE_LAYOUT)
    arcs = []
    crosscheck = []
    derates = {"max": [], "min": []}
    underated = {"max": [], "min": []}
    slews = {"clock": [], "input": []}
    loads = []
    untimed = []
    boundary = None

    for (kind, instance, pin), values in sorted(top.items()):
        if kind == "untimed":
            untimed.append(f"{instance}/{pin} {values[0]}")
            continue
        if kind == "unloaded":
            untimed.append(f"{instance}/{pin} unloaded")
            continue
        if kind == "clock":
            slews["clock"].extend(values)
            continue
        if kind == "boundary":
            boundary = values
            continue
        if pin not in model:
            raise Failure(f"{instance}/{pin}: no pin of that name in {args.lib}")
        if (kind, instance, pin) not in slice_:
            raise Failure(f"{instance}/{pin}: not timed in {args.slice}")
        routed = slice_[(kind, instance, pin)]
        clock = top[("clock", instance, "clk")]
        clock_slew = {"max": clock[0], "min": clock[2]}
        if kind == "input":
            slews["input"].extend(values[:4])
            for n, (edge, delay) in enumerate(EDGES):
                check = "setup" if delay == "max" else "hold"
                arc = model[pin].get((check, edge))
                margin = values[4 + n]
                if arc is None and routed[n] is None and margin is None:
                    continue
                if arc is None or routed[n] is None or margin is None:
                    raise Failure(f"{instance}/{pin} {check} {edge}: model arc {arc is not None}, "
                                  f"routed path {routed[n] is not None}, top margin {margin is not None}")
                # The capturing clock is early for setup and late for hold,
                # and its slew with it, as in the top's timer.
                capture = "min" if delay == "max" else "max"
                value = lookup(arc, {"related_pin_transition": clock_slew[capture],
                                     "constrained_pin_transition": values[n]})
                crosscheck.append((abs(value - margin), f"{instance}/{pin} {check} {edge}", value, margin))
                arcs.append((class_of(pin), check, instance, pin, edge, value, routed[n]))
        else:
            loads.extend(values[:2])
            for n, (edge, delay) in enumerate(EDGES):
                arc = model[pin].get((delay, edge))
                timed, raw = values[2 + n], values[6 + n]
                if arc is None and routed[n] is None:
                    continue
                if arc is None or routed[n] is None or timed is None or raw is None:
                    raise Failure(f"{instance}/{pin} {delay} {edge}: model arc {arc is not None}, "
                                  f"routed path {routed[n] is not None}, top arc {timed is not None}")
                # The model's delays carry no derate: the top's own derate
                # on cell delays completes them, so they are compared as
                # the top times them.
                derate = timed / raw
                derates[delay].append(derate)
                load = values[0] if delay == "max" else values[1]
                table_value = lookup(arc, {"input_net_transition": clock_slew[delay],
                                           "total_output_net_capacitance": load})
                value = derate * table_value
                underated[delay].append(optimism(delay, table_value, routed[n]))
                arcs.append(("outputs", delay, instance, pin, edge, value, routed[n]))

    for (kind, instance, pin) in slice_:
        if (kind, instance, pin) not in top:
            raise Failure(f"{instance}/{pin}: timed in {args.slice} but not in {args.top}")
    if boundary is None:
        raise Failure(f"{args.top}: no boundary record")
    worst_lookup = max(crosscheck)
    if worst_lookup[0] > args.lookup_tolerance:
        raise Failure(f"the model's table at {worst_lookup[1]} reads {worst_lookup[2]:.3f} ps here and "
                      f"{worst_lookup[3]:.3f} ps in the top's timer")
    return arcs, crosscheck, derates, underated, slews, loads, untimed, boundary


def optimism(check, model, routed):
    """How far the model is on the side that hurts the top, in ps."""
    return model - routed if check == "min" else routed - model


def report(args):
    arcs, crosscheck, derates, underated, slews, loads, untimed, boundary = compare(args)
    lines = [f"MODEL_COMPARE corner {args.corner}",
             f"model {args.lib}",
             f"top {args.top}",
             f"slice {args.slice}",
             f"tolerance_ps {args.tolerance:.1f}",
             "",
             "SLEWS AND LOADS",
             f"{'quantity':<22}{'count':>7}{'min':>10}{'median':>10}{'max':>10}"]

    def spread(name, values, digits):
        lines.append(f"{name:<22}{len(values):>7}{min(values):>10.{digits}f}"
                     f"{statistics.median(values):>10.{digits}f}{max(values):>10.{digits}f}")

    spread("clock_slew_ps", slews["clock"], 1)
    spread("input_slew_ps", slews["input"], 1)
    spread("output_load_ff", loads, 2)
    spread("delay_derate_max", derates["max"], 4)
    spread("delay_derate_min", derates["min"], 4)
    # The model's delays as written, without the top's derate
    spread("optimistic_max_raw_ps", underated["max"], 2)
    spread("optimistic_min_raw_ps", underated["min"], 2)
    spread("lookup_vs_timer_ps", [item[0] for item in crosscheck], 3)

    lines += ["", "ARC CLASSES",
              f"{'class':<11}{'check':<7}{'arcs':>6}{'median_ps':>11}{'worst_ps':>10}{'optimistic_ps':>15}  at"]
    worst = None
    for name, check in ROWS:
        rows = [arc for arc in arcs if arc[0] == name and arc[1] == check]
        if not rows:
            raise Failure(f"no arcs in class {name} {check}")
        errors = [arc[5] - arc[6] for arc in rows]
        largest = max(errors, key=abs)
        top_arc = max(rows, key=lambda arc: optimism(check, arc[5], arc[6]))
        top_value = optimism(check, top_arc[5], top_arc[6])
        lines.append(f"{name:<11}{check:<7}{len(rows):>6}{statistics.median(errors):>11.2f}{largest:>10.2f}"
                     f"{top_value:>15.2f}  {top_arc[2]}/{top_arc[3]} {top_arc[4]}")
        if worst is None or top_value > worst[0]:
            worst = (top_value, f"{top_arc[2]}/{top_arc[3]} {check} {top_arc[4]}")

    lines += ["", "TOP SLACK AT THE SLICE PINS",
              f"{'paths':<21}{'slack_ps':>10}{'optimistic_ps':>15}{'left_ps':>10}"]
    for (name, checks), slack in zip(BOUNDARY, boundary):
        if slack is None:
            raise Failure(f"the top has no timed path for {name}")
        worst_there = max(optimism(arc[1], arc[5], arc[6]) for arc in arcs if arc[1] in checks)
        lines.append(f"{name:<21}{slack:>10.2f}{worst_there:>15.2f}{slack - worst_there:>10.2f}")

    lines += ["", "WORST OPTIMISTIC ARCS",
              f"{'check':<7}{'optimistic_ps':>14}{'model_ps':>10}{'slice_ps':>10}  arc"]
    ranked = sorted(arcs, key=lambda arc: -optimism(arc[1], arc[5], arc[6]))
    for arc in ranked[:args.listed]:
        lines.append(f"{arc[1]:<7}{optimism(arc[1], arc[5], arc[6]):>14.2f}{arc[5]:>10.2f}{arc[6]:>10.2f}"
                     f"  {arc[2]}/{arc[3]} {arc[4]}")

    lines += ["", "UNTIMED PINS"]
    lines += [f"untimed {item}" for item in untimed] or ["none"]

    verdict = "PASS" if worst[0] <= args.tolerance else "FAIL"
    lines += ["", "VERDICT",
              f"MODEL_COMPARE {args.corner} {verdict} worst optimistic {worst[0]:.2f} ps at {worst[1]}, "
              f"tolerance {args.tolerance:.1f} ps, {len(arcs)} arcs"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return verdict == "PASS"


# READING REPORTS BACK
NUMBER = r"-?\d+(?:\.\d+)?"
PATTERNS = {
    None: [r"MODEL_COMPARE corner (ss|tt|ff)", r"(model|top|slice) \S+", rf"tolerance_ps {NUMBER}"],
    "SLEWS AND LOADS": [r"quantity\s+count\s+min\s+median\s+max",
                        rf"\w+\s+\d+(\s+{NUMBER}){{3}}"],
    "ARC CLASSES": [r"class\s+check\s+arcs\s+median_ps\s+worst_ps\s+optimistic_ps\s+at",
                    rf"\w+\s+(setup|hold|max|min)\s+\d+(\s+{NUMBER}){{3}}\s+\S+ (rise|fall)"],
    "TOP SLACK AT THE SLICE PINS": [r"paths\s+slack_ps\s+optimistic_ps\s+left_ps",
                                    rf"(setup|hold)_(into|out_of)_slices(\s+{NUMBER}){{3}}"],
    "WORST OPTIMISTIC ARCS": [r"check\s+optimistic_ps\s+model_ps\s+slice_ps\s+arc",
                              rf"(setup|hold|max|min)(\s+{NUMBER}){{3}}\s+\S+ (rise|fall)"],
    "UNTIMED PINS": [r"none", r"untimed \S+ \S+"],
    "VERDICT": [rf"MODEL_COMPARE (ss|tt|ff) (PASS|FAIL) worst optimistic {NUMBER} ps at \S+ "
                rf"(setup|hold|max|min) (rise|fall), tolerance {NUMBER} ps, \d+ arcs"],
}


def check_reports(paths):
    seen = {}
    failed = False
    for path in paths:
        section = None
        found = set()
        corner = None
        verdict = None
        with open(path) as handle:
            first = handle.readline()
        top = first.startswith("MODEL_COMPARE_TOP ")
        sections, patterns = (TOP_SECTIONS, TOP_PATTERNS) if top else (SECTIONS, PATTERNS)
        for number_of_line, line in enumerate(open(path), 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line in sections:
                section = line
                found.add(line)
                continue
            if not any(re.fullmatch(pattern, line) for pattern in patterns[section]):
                raise Failure(f"{path}:{number_of_line}: unparsed line: {line}")
            match = re.fullmatch(r"MODEL_COMPARE(?:_TOP)? corner (\w+)", line)
            if match:
                corner = match.group(1)
            if section == "VERDICT":
                verdict = line
        missing = [name for name in sections if name not in found]
        if missing or corner is None or verdict is None:
            raise Failure(f"{path}: missing {', '.join(missing) or 'corner or verdict'}")
        if corner in seen:
            raise Failure(f"{path}: corner {corner} also in {seen[corner]}")
        seen[corner] = path
        print(verdict)
        failed |= " FAIL " in verdict
    absent = [corner for corner in CORNERS if corner not in seen]
    if absent:
        raise Failure(f"no report for corner {', '.join(absent)}")
    return not failed


# THE TOP'S MODEL AGAINST THE ROUTED TOP
# The top has no parent to take slews and loads from, so it is compared at
# fixed conditions: the constraints' own (inputs without a driver, the 5 fF
# output load) and one inside the tables' range.
TOP_CLOCKS = ("clk", "pb_clk")
TOP_CONDITIONS = (("constraints", 0.0, 5.0), ("loaded", 40.0, 20.0))


def write_top_pins(args):
    model = read_liberty(args.lib, "cqe_top", TOP_CLOCKS)
    lines = [f"condition {name} {slew} {load}" for name, slew, load in TOP_CONDITIONS]
    for pin in sorted(model):
        for clock, arcs in sorted(model[pin].items()):
            kind = "input" if {key[0] for key in arcs} & {"setup", "hold"} else "output"
            lines.append(f"{kind} {pin} {clock}")
    with open(args.pins, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return True


def compare_top(args):
    """Arcs of the top's model against the routed top, and the pins of the model without arcs."""
    model = read_liberty(args.lib, "cqe_top", TOP_CLOCKS)
    routed = read_routed_top(args.routed)
    arcs = []
    skipped = set()
    for (kind, condition, pin, clock), values in sorted(routed.items()):
        if kind == "bounded":
            skipped.add(f"{pin} {clock} bounded by a path delay, no check to compare")
            continue
        slew, load = next((s, l) for name, s, l in TOP_CONDITIONS if name == condition)
        if pin not in model:
            raise Failure(f"{pin}: no pin of that name in {args.lib}")
        for n, (edge, delay) in enumerate(EDGES):
            if kind == "input":
                check = "setup" if delay == "max" else "hold"
                arc = model[pin].get(clock, {}).get((check, edge))
            else:
                check = delay
                arc = model[pin].get(clock, {}).get((delay, edge))
            if arc is None and values[n] is None:
                continue
            if arc is None or values[n] is None:
                raise Failure(f"{condition} {pin} {check} {edge}: model arc {arc is not None}, "
                              f"routed path {values[n] is not None}")
            if kind == "input":
                value = lookup(arc, {"related_pin_transition": slew, "constrained_pin_transition": slew})
            else:
                # The model's delays carry no derate, as the slice's: the
                # parent's own 5% on cell delays completes them.
                derate = args.late_derate if delay == "max" else args.early_derate
                value = derate * lookup(arc, {"input_net_transition": slew,
                                              "total_output_net_capacitance": load})
            arcs.append((top_class(pin, kind), check, condition, pin, edge, value, values[n]))
    without = sorted(skipped) + sorted(f"{pin} has no arcs" for pin, pin_arcs in model.items() if not pin_arcs)
    timed = {(key[2], key[3]) for key in routed}
    for pin, pin_arcs in model.items():
        for clock in pin_arcs:
            if (pin, clock) not in timed:
                raise Failure(f"{pin}: the model has arcs from {clock}, not timed in {args.routed}")
    return arcs, without


def read_routed_top(path):
    """Each line: kind, condition, pin, clock and four values."""
    records = {}
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number_of_line}"
            size = {"input": 8, "output": 8, "bounded": 4}.get(fields[0] if fields else None)
            if size is None or len(fields) != size:
                raise Failure(f"{where}: unparsed line: {line.rstrip()}")
            key = tuple(fields[:4])
            if key in records:
                raise Failure(f"{where}: {' '.join(key)} given twice")
            records[key] = [number(v, where) for v in fields[4:]]
    if not records:
        raise Failure(f"{path}: no records")
    return records


def top_class(pin, kind):
    if kind == "output":
        return "outputs"
    for name, pattern in TOP_INPUT_CLASSES:
        if pattern.match(pin):
            return name
    raise Failure(f"pin {pin} fits no class")


TOP_INPUT_CLASSES = (
    ("core", re.compile(r"core_")),
    ("responses", re.compile(r"resp_")),
    ("pass", re.compile(r"pb_")),
    ("control", re.compile(r"(rst_n|scan_)")),
)
TOP_ROWS = [(name, check) for name, _ in TOP_INPUT_CLASSES for check in ("setup", "hold")]
TOP_ROWS += [("outputs", "max"), ("outputs", "min")]
TOP_SECTIONS = ("ARC CLASSES", "WORST OPTIMISTIC ARCS", "PINS NOT COMPARED", "VERDICT")


def report_top(args):
    arcs, without = compare_top(args)
    if not arcs:
        raise Failure(f"{args.routed}: no arcs")
    lines = [f"MODEL_COMPARE_TOP corner {args.corner}",
             f"model {args.lib}",
             f"routed {args.routed}",
             f"tolerance_ps {args.tolerance:.1f}",
             f"delay_derates {args.late_derate:.2f} {args.early_derate:.2f}",
             "",
             "ARC CLASSES",
             f"{'class':<11}{'check':<7}{'arcs':>6}{'median_ps':>11}{'worst_ps':>10}{'optimistic_ps':>15}  at"]
    worst = None
    for name, check in TOP_ROWS:
        rows = [arc for arc in arcs if arc[0] == name and arc[1] == check]
        if not rows:
            lines.append(f"{name:<11}{check:<7}{0:>6}{'-':>11}{'-':>10}{'-':>15}  -")
            continue
        errors = [arc[5] - arc[6] for arc in rows]
        largest = max(errors, key=abs)
        top_arc = max(rows, key=lambda arc: optimism(check, arc[5], arc[6]))
        top_value = optimism(check, top_arc[5], top_arc[6])
        lines.append(f"{name:<11}{check:<7}{len(rows):>6}{statistics.median(errors):>11.2f}{largest:>10.2f}"
                     f"{top_value:>15.2f}  {top_arc[2]}/{top_arc[3]} {top_arc[4]}")
        if worst is None or top_value > worst[0]:
            worst = (top_value, f"{top_arc[2]}/{top_arc[3]} {check} {top_arc[4]}")
    for kind in ("outputs",):
        if not any(arc[0] == kind for arc in arcs):
            raise Failure(f"no arcs in class {kind}")

    lines += ["", "WORST OPTIMISTIC ARCS",
              f"{'check':<7}{'optimistic_ps':>14}{'model_ps':>10}{'routed_ps':>10}  arc"]
    ranked = sorted(arcs, key=lambda arc: -optimism(arc[1], arc[5], arc[6]))
    for arc in ranked[:args.listed]:
        lines.append(f"{arc[1]:<7}{optimism(arc[1], arc[5], arc[6]):>14.2f}{arc[5]:>10.2f}{arc[6]:>10.2f}"
                     f"  {arc[2]}/{arc[3]} {arc[4]}")

    lines += ["", "PINS NOT COMPARED"]
    lines += [f"pin {item}" for item in without] or ["none"]

    verdict = "PASS" if worst[0] <= args.tolerance else "FAIL"
    lines += ["", "VERDICT",
              f"MODEL_COMPARE_TOP {args.corner} {verdict} worst optimistic {worst[0]:.2f} ps at {worst[1]}, "
              f"tolerance {args.tolerance:.1f} ps, {len(arcs)} arcs"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return verdict == "PASS"


TOP_PATTERNS = {
    None: [r"MODEL_COMPARE_TOP corner (ss|tt|ff)", r"(model|routed) \S+", rf"tolerance_ps {NUMBER}",
           rf"delay_derates {NUMBER} {NUMBER}"],
    "ARC CLASSES": [r"class\s+check\s+arcs\s+median_ps\s+worst_ps\s+optimistic_ps\s+at",
                    rf"\w+\s+(setup|hold|max|min)\s+\d+(\s+{NUMBER}){{3}}\s+\S+ (rise|fall)",
                    r"\w+\s+(setup|hold)\s+0\s+-\s+-\s+-\s+-"],
    "WORST OPTIMISTIC ARCS": [r"check\s+optimistic_ps\s+model_ps\s+routed_ps\s+arc",
                              rf"(setup|hold|max|min)(\s+{NUMBER}){{3}}\s+\S+ (rise|fall)"],
    "PINS NOT COMPARED": [r"none", r"pin \S+ .+"],
    "VERDICT": [rf"MODEL_COMPARE_TOP (ss|tt|ff) (PASS|FAIL) worst optimistic {NUMBER} ps at \S+ "
                rf"(setup|hold|max|min) (rise|fall), tolerance {NUMBER} ps, \d+ arcs"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=CORNERS)
    parser.add_argument("--lib", help="the model's Liberty file at the corner")
    parser.add_argument("--top", help="slice pins in the routed top")
    parser.add_argument("--slice", help="the routed slice at those slews and loads")
    parser.add_argument("--out", help="report")
    parser.add_argument("--tolerance", type=float, default=5.0, help="optimistic error allowed, ps")
    parser.add_argument("--lookup-tolerance", type=float, default=0.05,
                        help="allowed difference between this table lookup and the top's timer, ps")
    parser.add_argument("--listed", type=int, default=12, help="arcs in the worst list")
    parser.add_argument("--check", nargs="+", metavar="REPORT", help="read reports back")
    parser.add_argument("--pins", help="write the top model's pins and the conditions to time the routed top at")
    parser.add_argument("--routed", help="the routed top at those conditions; compares the top's model")
    parser.add_argument("--late-derate", type=float, default=1.05, help="on the top model's late delays")
    parser.add_argument("--early-derate", type=float, default=0.95, help="on the top model's early delays")
    args = parser.parse_args()
    try:
        if args.check:
            return 0 if check_reports(args.check) else 1
        if args.pins:
            return 0 if write_top_pins(args) else 1
        if args.routed:
            if not all((args.corner, args.lib, args.out)):
                parser.error("--corner, --lib and --out are needed")
            return 0 if report_top(args) else 1
        if not all((args.corner, args.lib, args.top, args.slice, args.out)):
            parser.error("--corner, --lib, --top, --slice and --out are needed")
        return 0 if report(args) else 1
    except (Failure, OSError, StopIteration) as error:
        print(f"MODEL_COMPARE {args.corner or ''} FAIL: {error}".replace("  ", " "))
        return 1


if __name__ == "__main__":
    sys.exit(main())
