#!/usr/bin/env python3
"""Hold the finished layouts to the specification's targets that sign-off does not judge."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

# The specification's figures that no limits file holds
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.10
MAX_CHANNEL_UM = 12.0
MAX_SLVT_PCT = 28.0
IR_BUDGET_PCT = 3.0

SLVT_SUFFIX = "_ASAP7_75t_SL"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
SRAM_LEFS = [os.path.join(PLATFORM, "lef", "%s.lef" % name)
             for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]


# LIBRARY VIEWS
def read_lef(paths):
    """Each macro's (class, width, height), and the row height of the core site."""
    macros = {}
    row_height = None
    for path in paths:
        name = None
        site = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE":
                site = True
            elif words[0] == "MACRO":
                name = words[1]
                site = False
                macros[name] = ["", 0.0, 0.0]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and name and not macros[name][0]:
                macros[name][0] = " ".join(words[1:])
            elif words[0] == "SIZE" and name:
                macros[name][1:] = [float(words[1]), float(words[3])]
            elif words[0] == "SIZE" and site and row_height is None:
                row_height = float(words[3])
    return macros, row_height


# LAYOUT
def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, _, step, _ = (float(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, columns * step / dbu))
    components = []
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))
    return {"die": die, "rows": rows, "components": components}


def classify(master, macros):
    kind = macros.get(master, ["", 0, 0])[0]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    if master not in macros:
        return "unknown"
    return "cell"


def utilization_pct(layout, macros, row_height):
    """Cells, taps and macros over the core, the core being the box of the
    rows and the macros: the slice's west column of SRAMs has no rows."""
    left = min(x for x, _, _ in layout["rows"])
    right = max(x + width for x, _, width in layout["rows"])
    bottom = min(y for _, y, _ in layout["rows"])
    top = max(y for _, y, _ in layout["rows"]) + row_height
    used = 0.0
    for _, master, x, y, orient in layout["components"]:
        kind = classify(master, macros)
        if kind in ("cell", "tap", "macro"):
            used += macros[master][1] * macros[master][2]
        if kind == "macro":
            width, height = macros[master][1:]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, right = min(left, x), max(right, x + width)
            bottom, top = min(bottom, y), max(top, y + height)
    return 100.0 * used / ((right - left) * (top - bottom))


def cell_counts(layout, macros):
    """Logic cells (no fill, decap, tap or macro) and the SLVT cells among them."""
    cells = 0
    slvt = 0
    unknown = set()
    for _, master, _, _, _ in layout["components"]:
        kind = classify(master, macros)
        if kind == "unknown":
            unknown.add(master)
        if kind != "cell":
            continue
        cells += 1
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
    return cells, slvt, unknown


def channels_um(layout, macros, block):
    """Gaps between neighbouring copies of the block, along the row they stand in."""
    boxes = []
    for _, master, x, y, orient in layout["components"]:
        if master != block:
            continue
        width, height = macros[master][1:]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    if len(boxes) < 2:
        return boxes, []
    spread_x = max(box[0] for box in boxes) - min(box[0] for box in boxes)
    spread_y = max(box[1] for box in boxes) - min(box[1] for box in boxes)
    axis = 0 if spread_x >= spread_y else 1
    boxes.sort(key=lambda box: box[axis])
    return boxes, [following[axis] - leading[axis + 2] for leading, following in zip(boxes, boxes[1:])]


# SIGN-OFF REPORTS
def read_report(path, def_path):
    """The report, or None, and a note on whether it was made from this DEF."""
    if not os.path.exists(path):
        return None, "no report at %s" % path
    report = json.load(open(path))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    made_from = [name for name, value in report.get("inputs", {}).items()
                 if name.endswith(".def") and value == digest]
    if not made_from:
        return report, "made from another DEF than %s" % def_path
    return report, ""


def figure(report, name):
    if report is None:
        return None
    return report.get("figures", {}).get(name)


def check_status(report, name):
    if report is None:
        return None
    return report.get("checks", {}).get(name, {}).get("status")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-report", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--slice-limits", default="signoff/cqe_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/cqe_top.limits.toml")
    parser.add_argument("--slice-lef", default="build/cqe_slice/views/cqe_slice.lef")
    args = parser.parse_args()

    macros, row_height = read_lef(CELL_LEFS + SRAM_LEFS + [args.slice_lef])
    slice_layout = read_def(args.slice_def)
    top_layout = read_def(args.top_def)
    slice_report, slice_note = read_report(args.slice_report, args.slice_def)
    top_report, top_note = read_report(args.top_report, args.top_def)
    slice_limits = tomllib.load(open(args.slice_limits, "rb"))["limits"]
    top_limits = tomllib.load(open(args.top_limits, "rb"))["limits"]

    rows = []

    def add(target, limit, measured, source, passed):
        verdict = "not measured" if measured is None else ("pass" if passed else "MISS")
        rows.append((target, limit, "-" if measured is None else measured, source, verdict))

    # REPORTS OF THE SAME LAYOUTS
    for level, note in (("cqe_slice", slice_note), ("cqe_top", top_note)):
        add("%s sign-off report of this DEF" % level, "same DEF", "no" if note else "yes", note or "report inputs",
            not note)

    # SLICE UTILIZATION
    # As the specification counts it (cells and macros over the core); the
    # sign-off report's utilisation_pct counts cells over the rows alone,
    # which leave out the macros, and is shown beside it.
    measured = utilization_pct(slice_layout, macros, row_height)
    reported = figure(slice_report, "utilisation_pct")
    source = "DEF: cells, taps and macros over the box of rows and macros"
    if reported is not None and not slice_note:
        source += "; sign-off's cells over rows %.1f%%" % reported
    add("cqe_slice utilization", "%.0f%% within %.0f points" % (UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT),
        "%.1f%%" % measured, source, abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)

    # The specification sets no utilization for the top; it is reported by
    # the same rule, and fails only if it cannot be measured.
    top_measured = utilization_pct(top_layout, macros, row_height)
    top_reported = figure(top_report, "utilisation_pct")
    top_source = "DEF: cells, taps and macros over the box of rows and macros"
    if top_reported is not None and not top_note:
        top_source += "; sign-off's cells over rows %.1f%%" % top_reported
    add("cqe_top utilization", "no target, reported", "%.1f%%" % top_measured, top_source, top_measured > 0.0)

    # TOP OUTLINE AND CHANNELS
    left, bottom, right, top = top_layout["die"]
    ratio = (right - left) / (top - bottom)
    add("cqe_top outline width:height", "%.1f within %.0f%%" % (ASPECT_RATIO, 100 * ASPECT_TOLERANCE),
        "%.2f (%.2f x %.2f um)" % (ratio, right - left, top - bottom), "DEF",
        abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO)
    boxes, channels = channels_um(top_layout, macros, "cqe_slice")
    if len(boxes) < 2:
        add("channels between slices", "%.0f um at most" % MAX_CHANNEL_UM, None, "DEF: %d slices" % len(boxes), False)
    else:
        add("channels between slices", "%.0f um at most" % MAX_CHANNEL_UM,
            " ".join("%.3f" % gap for gap in channels) + " um", "DEF", max(channels) <= MAX_CHANNEL_UM)

    # SLVT SHARE
    slice_cells, slice_slvt, slice_unknown = cell_counts(slice_layout, macros)
    top_cells, top_slvt, top_unknown = cell_counts(top_layout, macros)
    copies = len(boxes)
    for level, slvt, cells, unknown in (("cqe_slice", slice_slvt, slice_cells, slice_unknown),
                                        ("cqe_top", top_slvt, top_cells, top_unknown)):
        share = 100.0 * slvt / cells if cells else None
        add("%s SLVT share" % level, "%.0f%% of cells at most" % MAX_SLVT_PCT,
            None if share is None else "%.1f%% (%d of %d)" % (share, slvt, cells),
            "DEF" + (", unknown masters %s" % " ".join(sorted(unknown)) if unknown else ""),
            share is not None and share <= MAX_SLVT_PCT and not unknown)
    engine_slvt = top_slvt + copies * slice_slvt
    engine_cells = top_cells + copies * slice_cells
    share = 100.0 * engine_slvt / engine_cells
    add("engine SLVT share (top + %d slices)" % copies, "%.0f%% of cells at most" % MAX_SLVT_PCT,
        "%.1f%% (%d of %d)" % (share, engine_slvt, engine_cells), "DEFs", share <= MAX_SLVT_PCT)

    # CLOCKS AT THE PORT REGISTERS
    # The sign-off clocks check judges skew at the port registers; its
    # verdict stands here beside the figures.
    for level, report in (("cqe_slice", slice_report), ("cqe_top", top_report)):
        status = check_status(report, "clocks")
        skew = figure(report, "port_skew_ns")
        latency = figure(report, "clock_latency_ns")
        measured = None
        if status is not None and skew is not None and latency is not None:
            measured = "port skew %.1f ps, insertion %.1f ps" % (1000 * skew, 1000 * latency)
        add("%s clocks at port registers" % level, "sign-off clocks check", measured,
            "sign-off clocks: %s" % (status or "not run"), status == "pass")

    # IR-DROP SPLIT
    # Each level's own share is judged by sign-off against its limits file;
    # the two add up inside the cluster's budget, which is judged here. The
    # worst rail of each level is taken, which bounds the sum of any one rail.
    drops = {}
    for level, report, limits in (("cqe_slice", slice_report, slice_limits), ("cqe_top", top_report, top_limits)):
        drops[level] = figure(report, "ir_drop_pct")
        status = check_status(report, "ir")
        add("%s IR drop" % level, "%.1f%% at most" % limits["ir_drop_pct"],
            None if drops[level] is None else "%.2f%%" % drops[level], "sign-off ir: %s" % (status or "not run"),
            status == "pass" and drops[level] <= limits["ir_drop_pct"])
    limit_sum = slice_limits["ir_drop_pct"] + top_limits["ir_drop_pct"]
    add("IR-drop shares within the budget", "%.1f%% at most" % IR_BUDGET_PCT,
        "%.1f%% of limits" % limit_sum, "limits files", limit_sum <= IR_BUDGET_PCT)
    total = None if None in drops.values() else sum(drops.values())
    add("IR drop, slice and top together", "%.1f%% at most" % IR_BUDGET_PCT,
        None if total is None else "%.2f%%" % total, "sign-off ir", total is not None and total <= IR_BUDGET_PCT)

    # TABLE
    widths = [max(len(str(row[column])) for row in rows + [("target", "limit", "measured", "source", "verdict")])
              for column in range(5)]
    line = "  ".join("%%-%ds" % width for width in widths)
    print(line % ("target", "limit", "measured", "source", "verdict"))
    print(line % tuple("-" * width for width in widths))
    for row in rows:
        print(line % row)
    failed = [row[0] for row in rows if row[4] != "pass"]
    if failed:
        print("TARGETS FAIL: %d of %d (%s)" % (len(failed), len(rows), ", ".join(failed)))
        return 1
    print("TARGETS PASS: %d of %d" % (len(rows), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
