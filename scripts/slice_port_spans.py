#!/usr/bin/env python3
"""Where the top's cells on each slice port stand, from a placed or routed DEF of the top."""

import argparse
import re
import statistics
import sys

GROUPS = (("park", re.compile(r"park_")), ("dispatch", re.compile(r"disp_")),
          ("response", re.compile(r"resp_|ready_")), ("other", re.compile(r".")))


class DefError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top")
    parser.add_argument("--pins", required=True, help="order file of the slice")
    parser.add_argument("--master", default="cqe_slice", help="master name of the slice")
    return parser.parse_args()


def read_statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    statements = []
    inside = False
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not inside:
                if re.match(rf"{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                if pending:
                    raise DefError(f"{path}: unfinished statement in {section}: {pending[:80]}")
                return statements
            pending = f"{pending} {line}".strip()
            if pending.endswith(";"):
                statements.append(pending)
                pending = ""
    raise DefError(f"{path}: no complete {section} section")


def read_order(path):
    pins = {}
    with open(path) as handle:
        for line in handle.read().splitlines()[2:]:
            fields = line.split(",")
            if len(fields) != 9:
                raise DefError(f"{path}: unparsed line: {line}")
            pins[fields[2]] = (float(fields[4]), float(fields[5]))
    return pins


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.match(pin):
            return name
    raise DefError(f"pin {pin} in no group")


def main():
    arguments = parse_arguments()
    try:
        pins = read_order(arguments.pins)
        units = None
        with open(arguments.def_file) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                    break
        if units is None:
            raise DefError(f"{arguments.def_file}: no UNITS line")

        places = {}
        slices = {}
        place = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for statement in read_statements(arguments.def_file, "COMPONENTS"):
            match = place.match(statement)
            if not match:
                raise DefError(f"{arguments.def_file}: unplaced or unparsed component: {statement[:80]}")
            name, master, x, y, orientation = match.groups()
            places[name] = (int(x) / units, int(y) / units)
            if master == arguments.master:
                if orientation != "N":
                    raise DefError(f"slice {name} has orientation {orientation}, only N is read")
                slices[name] = places[name]
        if len(slices) == 0:
            raise DefError(f"{arguments.def_file}: no placed {arguments.master}")

        # Horizontal distance from each slice pin to the top's cells on its net,
        # and the half-perimeter of each net from cell origins and pin centres
        offsets = {}
        spans = {}
        lengths = {}
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in read_statements(arguments.def_file, "NETS"):
            head = statement.split("+", 1)[0]
            terms = connection.findall(head)
            ends = [(inst, pin) for inst, pin in terms if inst in slices]
            if not ends:
                continue
            points = [places[other] for other, _ in terms if other not in slices and other in places]
            for inst, pin in ends:
                if pin not in pins:
                    raise DefError(f"pin {pin} of {inst} is not in {arguments.pins}")
                pin_x = slices[inst][0] + pins[pin][0]
                points.append((pin_x, slices[inst][1] + pins[pin][1]))
                group = group_of(pin)
                for other, _ in terms:
                    if other in slices or other == "PIN" or other not in places:
                        continue
                    offsets.setdefault((inst, group), []).append(places[other][0] - pin_x)
                    spans.setdefault((inst, group), []).append(places[other][0] - slices[inst][0])
            group = group_of(ends[0][1])
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            lengths[group] = lengths.get(group, 0.0) + max(xs) - min(xs) + max(ys) - min(ys)
    except (OSError, DefError) as error:
        print(f"slice_port_spans: FAIL, {error}", file=sys.stderr)
        return 1

    print("slice group cells pins_from pins_to cells_p10 cells_p50 cells_p90 mean_abs_dx")
    for inst in sorted(slices):
        for group, _ in GROUPS:
            key = (inst, group)
            if key not in spans:
                continue
            xs = sorted(spans[key])
            members = [x for pin, (x, _) in pins.items() if group_of(pin) == group]
            deciles = statistics.quantiles(xs, n=10) if len(xs) > 1 else [xs[0]] * 9
            print(f"{inst} {group} {len(xs)} {min(members):.1f} {max(members):.1f} "
                  f"{deciles[0]:.1f} {deciles[4]:.1f} {deciles[8]:.1f} "
                  f"{statistics.fmean(abs(value) for value in offsets[key]):.1f}")
    print("group half_perimeter_um")
    for group, _ in GROUPS:
        if group in lengths:
            print(f"{group} {lengths[group]:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
