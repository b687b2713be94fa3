#!/usr/bin/env python3
"""Cost of the spare cells of one routed level.

Counts the cells under the spare prefix in the routed DEF, sums their area
from the cell LEFs, and sums their leakage and total power from the sign-off
run's per-instance power table (power/instances.tsv, watts at the [power]
corner). Prints one line; exits 1 when an input is missing, a DEF component
has no LEF size, or a spare has no power row.

    spare_cost.py --def build/cqe_top/5_finish.def \
        --power build/signoff/full_cqe_top/power/instances.tsv \
        --lef LEF [--lef LEF ...] [--prefix eco_spare]
"""
import argparse
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
                    macro = None
    return sizes


def def_spares(path, prefix):
    spares = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found and found.group(1).startswith(prefix):
                    spares[found.group(1)] = found.group(2)
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return spares


def power_rows(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: unparsed line")
            rows[fields[0]] = (float(fields[4]), float(fields[5]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_spare")
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        spares = def_spares(args.def_path, args.prefix)
        power = power_rows(args.power)
    except (OSError, ValueError) as error:
        print(f"SPARE_COST FAIL: {error}")
        return 1
    if not spares:
        print(f"SPARE_COST FAIL: no cell named {args.prefix}* in {args.def_path}")
        return 1
    area = leakage = total = flop_total = 0.0
    flops = 0
    for name, master in spares.items():
        if master not in sizes:
            print(f"SPARE_COST FAIL: no LEF size for {master} ({name})")
            return 1
        if name not in power:
            print(f"SPARE_COST FAIL: no power row for {name}")
            return 1
        area += sizes[master]
        leakage += power[name][0]
        total += power[name][1]
        if master.startswith(("SDF", "DFF")):
            flops += 1
            flop_total += power[name][1]
    print(f"SPARE_COST {args.def_path}: {len(spares)} cells, {area:.2f} um2, "
          f"leakage {leakage * 1e6:.3f} uW, power {total * 1e6:.2f} uW "
          f"({flops} flops {flop_total * 1e6:.2f} uW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
