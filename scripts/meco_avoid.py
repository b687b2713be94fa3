#!/usr/bin/env python3
"""Spares and taps to avoid in the next pass of a metal-only change.

Reads the router's check of a pass's spliced layout, the pass's branches
(branch net, tapped net, layer, x, y, distance, and a bridge where the tap
lies beside a via landing) and the spares it took (name
and box in um), and appends to the avoid file each spare whose box lies
within a margin of a violation and each tap of a net that a violation
names. Exit status: 0 when the check found no violation, 3 when it added
lines, 4 when violations remain and nothing new can be avoided, 1 on an
unread input.
"""
import argparse
import pathlib
import re
import sys

VIOLATION = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
# A spare this close to a violation (um) is avoided.
MARGIN = 0.5


def violations(path):
    found = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = VIOLATION.match(line)
        if match:
            current = {"type": match.group(1), "nets": [], "box": None}
            found.append(current)
            continue
        match = SOURCES.match(line)
        if match and current is not None:
            current["nets"] = [item[4:] for item in match.group(1).split() if item.startswith("net:")]
            continue
        match = BOX.match(line)
        if match and current is not None:
            current["box"] = tuple(float(value) for value in match.group(1, 2, 3, 4))
            continue
        sys.exit(f"meco_avoid: unread line {number} of {path}: {line.strip()}")
    for violation in found:
        if violation["box"] is None:
            sys.exit(f"meco_avoid: a violation of {path} has no box: {violation['type']}")
    return found


def near(box, other, margin):
    return not (box[2] + margin < other[0] or other[2] + margin < box[0]
                or box[3] + margin < other[1] or other[3] + margin < box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, type=pathlib.Path)
    parser.add_argument("--branches", required=True, type=pathlib.Path)
    parser.add_argument("--taken", required=True, type=pathlib.Path)
    parser.add_argument("--avoid", required=True, type=pathlib.Path)
    args = parser.parse_args()

    found = violations(args.drc)
    if not found:
        print("MECO_AVOID no violations")
        return 0
    taps = {}
    for line in args.branches.read_text().splitlines():
        fields = line.split()
        if len(fields) not in (6, 13):
            sys.exit(f"meco_avoid: unread branch line: {line}")
        taps.setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
    spares = []
    for line in args.taken.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"meco_avoid: unread spare line: {line}")
        spares.append((fields[0], tuple(float(value) for value in fields[1:])))

    known = set(args.avoid.read_text().splitlines()) if args.avoid.exists() else set()
    added = []
    for violation in found:
        for name, box in spares:
            if near(violation["box"], box, MARGIN):
                added.append(f"spare {name}")
        for net in violation["nets"]:
            for layer, x, y in taps.get(net, []):
                added.append(f"tap {net} {layer} {x} {y}")
    new = [line for line in dict.fromkeys(added) if line not in known]
    with args.avoid.open("a") as avoid:
        for line in new:
            avoid.write(line + "\n")
    print(f"MECO_AVOID {len(found)} violations; {len(new)} spares and taps added to {args.avoid}")
    return 3 if new else 4


if __name__ == "__main__":
    sys.exit(main())
