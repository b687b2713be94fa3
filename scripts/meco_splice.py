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
        # A tap laid beside a via landing: a centre line on one layer, in
        # database units, joins the landing to the tap.
        if len(fields) > 6:
            if len(fields) != 12 or fields[6] != "bridge":
                raise SystemExit(f"meco_splice: unread branch line: {line}")
            layer = fields[7]
            x1, y1, x2, y2 = (int(value) for value in fields[8:12])
            if x1 != x2 and y1 != y2:
                raise SystemExit(f"meco_splice: bridge of {branch} is not straight: {line}")
            end = f"( {x1} * )" if y1 == y2 else f"( * {y2} )"
            bridges.setdefault(net, []).append(f"NEW {layer} ( {x1} {y1} ) {end}")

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

    additions = {}
    for branch, net in branch_of.items():
        routes = ROUTING.sub("NEW", wiring.pop(branch), count=1)
        additions.setdefault(net, []).append(routes)
    for net, lines in bridges.items():
        additions[net].extend(lines)

    edited = pathlib.Path(arguments.edited).read_text().splitlines(keepends=True)
    start, end = nets_section(edited)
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
