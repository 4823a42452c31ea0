#!/usr/bin/env python3
"""Sort the failing endpoints of the 1 GHz timing study into path classes and write them as RST tables."""

import argparse
import csv
import re
import sys

COUNTERS = ("lookups", "hits", "misses", "corrected", "uncorrectable", "dropped", "faults", "axi_errors")
PORT_CLASSES = (("in_", "ingress port"), ("out_", "egress port"), ("axi_", "AXI"), ("cmd_", "command port"),
                ("mgmt_", "register port"))
CLASS_ORDER = ("ingress port", "egress port", "AXI", "command port", "register port", "event counters",
               "bank read", "correct and compare", "lock check", "miss engine", "command engine", "other")


def port_class(name):
    if "/" in name or "." in name:
        return None
    for prefix, label in PORT_CLASSES:
        if name.startswith(prefix):
            return label
    return "other"


def unit(name):
    match = re.match(r"([^./]+)\.", name)
    return match.group(1) if match else ""


def classify(row):
    start, end = row["startpoint"], row["endpoint"]

    # Ports first, then the named units and stages
    for name in (start, end):
        label = port_class(name)
        if label:
            return label
    if re.match(r"u_regs\.(%s)\[" % "|".join(COUNTERS), end):
        return "event counters"
    if "lock_copy" in start or "lock_copy" in end:
        return "lock check"
    if row["start_cell"].startswith("fake") or "u_macro/" in end:
        return "bank read"
    if unit(start).startswith("g_bank") and unit(end).startswith("g_bank"):
        return "correct and compare"
    if unit(end) == "u_miss" or unit(start) == "u_miss" or unit(end).startswith("u_gate_miss"):
        return "miss engine"
    if unit(end) == "u_cmd" or unit(start) == "u_cmd":
        return "command engine"
    return "other"


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("check", "slack_ps", "endpoint", "startpoint", "cells", "logic", "start_cell"):
            if key not in row or row[key] is None:
                sys.exit(f"study_classes: {path} lacks column {key}: FAIL")
    return rows


def table(title, rows):
    groups = {}
    for row in rows:
        groups.setdefault(classify(row), []).append(row)
    lines = [title, "~" * len(title), ""]
    if not rows:
        lines += ["No endpoint fails.", ""]
        return lines
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Class", "     - Endpoints", "     - Worst slack (ps)", "     - Most logic levels",
              "     - Worst endpoint"]
    for label in CLASS_ORDER:
        members = groups.get(label)
        if not members:
            continue
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        lines += [f"   * - {label}", f"     - {len(members)}", f"     - {float(worst['slack_ps']):.1f}",
                  f"     - {max(int(row['logic']) for row in members)}", f"     - ``{worst['endpoint']}``"]
    lines += ["", f"{len(rows)} endpoints in all.", ""]
    return lines


def synthesis_area(log_path):
    text = open(log_path).read()
    area = re.search(r"^area\s+([\d.]+)", text, re.M)
    cells = re.search(r"^cells\s+(\d+)", text, re.M)
    macros = re.findall(r"^\s*\d+\s+([\d.]+)\s+fake\w+\s*$", text, re.M)
    if not area or not cells or len(macros) != 2:
        sys.exit(f"study_classes: no cell count, area or macro areas in {log_path}: FAIL")
    return int(cells.group(1)), float(area.group(1)), sum(float(value) for value in macros)


def floorplan_utilization(log_path):
    match = re.search(r"^check_floorplan: utilization: ([\d.]+)% of the core", open(log_path).read(), re.M)
    if not match:
        sys.exit(f"study_classes: no utilization in {log_path}: FAIL")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-log", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--core-area", type=float, required=True)
    parser.add_argument("--macro-lef-area", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("placed_ss")
    parser.add_argument("placed_ff")
    parser.add_argument("release_ss")
    parser.add_argument("release_ff")
    args = parser.parse_args()

    # Standard cells at synthesis, and with scan and taps at the floorplan against the cap of 56% of the core
    cells, area, macro_area = synthesis_area(args.synth_log)
    utilization = floorplan_utilization(args.floorplan_log)
    placed = utilization / 100 * args.core_area - args.macro_lef_area
    cap = 0.56 * args.core_area - args.macro_lef_area
    lines = [f"Synthesis at 1,000 ps: {cells} cells, {area - macro_area:.1f} um2 of standard cells.",
             f"Floorplan: {utilization:.1f}% of the core, so standard cells, scan and taps take {placed:.0f} um2 "
             f"of the {cap:.0f} um2 that 56% leaves.", ""]
    lines += table("Placed at 1,000 ps, setup at SS", read_table(args.placed_ss))
    lines += table("Placed at 1,000 ps, hold at FF", read_table(args.placed_ff))
    lines += table("Release 1.2 routed, setup at SS under 176 ps", read_table(args.release_ss))
    lines += table("Release 1.2 routed, hold at FF", read_table(args.release_ff))
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"study_classes: wrote {args.out}")


if __name__ == "__main__":
    main()
