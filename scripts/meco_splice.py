#!/usr/bin/env python3
"""Splice the wiring of a metal-only change into the edited base DEF.

The routing session routes the change's nets alone, every other net held as
special wiring. Nets that the change makes or reroutes take their wiring
from that session; a net that gains pins keeps its own wiring and gains that
of its branch net.
"""
import argparse
import pathlib
import re
import sys

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """Each net's name and the range of its lines, in order."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            raise SystemExit(f"meco_splice: line {index + 1} starts no net: {line.strip()[:60]}")
        name = line.split()[1]
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        found.append((name, index, last + 1))
        index = last + 1
    return found


def split_entry(text):
    """Connections and properties, and the wiring (empty if none)."""
    body = text.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"meco_splice: entry does not end with ';': {body[:60]}")
    body = body[:-1].rstrip()
    match = ROUTING.search(body)
    if match is None:
        return body, ""
    return body[: match.start()].rstrip(), body[match.start():]


VIA_NAME = re.compile(r"^VIA(\d)(\d)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")
NUMBER = re.compile(r"^-?\d+$")


def points(routes):
    """(layer, x, y) of every point of a net's wiring, a via's point on both
    of its layers."""
    found = []
    tokens = routes.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            index += 1
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            found.append((layer, x, y))
            index = close + 1
            continue
        match = VIA_NAME.match(token)
        if match and last is not None:
            found.append((f"M{match.group(1)}", last[0], last[1]))
            found.append((f"M{match.group(2)}", last[0], last[1]))
            index += 1
            continue
        if NUMBER.match(token):
            index += 1
            continue
        raise SystemExit(f"meco_splice: unread token {token!r} in wiring")
    return found



def segments(routes):
    """The straight wires of a net's wiring, as (layer, x1, y1, x2, y2)."""
    found = []
    for match in SEGMENT.finditer(routes):
        layer, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        found.append((layer, x1, y1, x1 if x2 == "*" else int(x2), y1 if y2 == "*" else int(y2)))
    return found

def bridge(branch, spec, own, routed, wires):
    """The wire that joins a landing's via to the branch's points on its tap,
    from one point of the wiring to another."""
    layer, direction, column, via, low, high = spec

    def along(point):
        return point[2] if direction == "V" else point[1]

    def across(point):
        return point[1] if direction == "V" else point[2]

    landing = [point for point in own if point[0] == layer and across(point) == column]
    tap = [point for point in routed if point[0] == layer and across(point) == column and low <= along(point) <= high]
    if not landing or not tap:
        raise SystemExit(f"meco_splice: the bridge of {branch} finds no point on its landing or its tap "
                         f"({len(landing)}, {len(tap)}) on {layer} at {column}")
    # The tap is no metal of the layout: the bridge runs on to the branch's
    # farthest point on it, so that it also joins pieces of the branch that
    # only the tap joined in the routing session. It ends a piece at every
    # point of the branch on the way and leaves out a piece that the branch's
    # own wire already covers, since sign-off's extractor joined nothing to a
    # via inside the bridge, nor to a bridge laid over the branch's wire (one
    # branch of release 1.3 read open either way).
    start = along(min(landing, key=lambda point: abs(along(point) - via)))
    end = along(max(tap, key=lambda point: abs(along(point) - start)))
    low_end, high_end = min(start, end), max(start, end)
    stops = sorted({along(point) for point in tap if low_end <= along(point) <= high_end} - {start},
                   key=lambda value: abs(value - start))
    pieces = []
    previous = start
    def covered(first, second):
        for layer_name, x1, y1, x2, y2 in wires:
            if layer_name != layer:
                continue
            if direction == "V" and x1 == x2 == column and min(y1, y2) <= min(first, second) \
                    and max(first, second) <= max(y1, y2):
                return True
            if direction == "H" and y1 == y2 == column and min(x1, x2) <= min(first, second) \
                    and max(first, second) <= max(x1, x2):
                return True
        return False

    for following in stops:
        if covered(previous, following):
            previous = following
            continue
        if direction == "V":
            pieces.append(f"NEW {layer} ( {column} {previous} ) ( * {following} )")
        else:
            pieces.append(f"NEW {layer} ( {previous} {column} ) ( {following} * )")
        previous = following
    return "\n      ".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="base DEF with the change's connections")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--routed-nets", required=True, help="names of the nets that the session routed")
    parser.add_argument("--branches", required=True,
                        help="branch net, tapped net, layer, x, y, distance, and a bridge where the tap lies beside a landing")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    routed_names = pathlib.Path(arguments.routed_nets).read_text().split()
    branch_of = {}
    bridges = {}
    for line in pathlib.Path(arguments.branches).read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split()
        branch, net = fields[:2]
        branch_of[branch] = net
        # A tap laid beside a via landing: layer, V or H, the landing's
        # column, the via's place along it and the tap's span, in database
        # units.
        if len(fields) > 6:
            if len(fields) != 13 or fields[6] != "bridge" or fields[8] not in ("V", "H"):
                raise SystemExit(f"meco_splice: unread branch line: {line}")
            bridges[branch] = (fields[7], fields[8]) + tuple(int(value) for value in fields[9:13])

    session = pathlib.Path(arguments.routed).read_text().splitlines(keepends=True)
    start, end = nets_section(session)
    wiring = {}
    for name, first, last in entries(session, start, end):
        if name in routed_names:
            head, routes = split_entry("".join(session[first:last]))
            if not routes and head.count("(") > 1:
                raise SystemExit(f"meco_splice: the session left {name} unrouted")
            wiring[name] = routes
    missing = sorted(set(routed_names) - set(wiring))
    if missing:
        raise SystemExit(f"meco_splice: {len(missing)} nets missing from the session's DEF: {missing[:5]}")

    edited = pathlib.Path(arguments.edited).read_text().splitlines(keepends=True)
    start, end = nets_section(edited)
    own_wiring = {}
    bridged_nets = {branch_of[branch] for branch in bridges}
    for name, first, last in entries(edited, start, end):
        if name in bridged_nets:
            own_wiring[name] = split_entry("".join(edited[first:last]))[1]

    additions = {}
    for branch, net in branch_of.items():
        routes = wiring.pop(branch)
        if branch in bridges:
            routes_points = points(routes)
            additions.setdefault(net, []).append(bridge(branch, bridges[branch], points(own_wiring[net]), routes_points,
                                                         segments(routes)))
        routes = ROUTING.sub("NEW", routes, count=1)
        additions.setdefault(net, []).append(routes)

    out = edited[: start + 1]
    replaced = 0
    extended = 0
    for name, first, last in entries(edited, start, end):
        text = "".join(edited[first:last])
        if name in wiring:
            head, _ = split_entry(text)
            routes = wiring.pop(name)
            text = f"{head}\n      {routes} ;\n" if routes else f"{head} ;\n"
            replaced += 1
        elif name in additions:
            head, routes = split_entry(text)
            if not routes:
                raise SystemExit(f"meco_splice: {name} gains a branch but has no wiring of its own")
            joined = "\n      ".join(additions.pop(name))
            text = f"{head}\n      {routes}\n      {joined} ;\n"
            extended += 1
        out.append(text)
    out += edited[end:]
    if wiring or additions:
        raise SystemExit(f"meco_splice: nets not in the edited DEF: {sorted(wiring)[:5]} {sorted(additions)[:5]}")

    pathlib.Path(arguments.out).write_text("".join(out))
    print(f"meco_splice: {replaced} nets wired anew, {extended} nets with a branch added")


if __name__ == "__main__":
    sys.exit(main())
