#!/usr/bin/env python3
"""Outline of the derivative from its first synthesis."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08
SCAN_SWAP_AREA = 0.073
TAP_SHARE = 140.0 / 37168.3
MACRO_LEF_AREA = {"fakeram7_128x64": 16.72 * 21.6, "fakeregfile_32x46": 6.08 * 16.8}


def read_synthesis(path):
    text = open(path).read()
    cells = re.search(r"^cells\s+(\d+)", text, re.M)
    area = re.search(r"^area\s+([\d.]+)", text, re.M)
    usage = re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", text, re.M)
    if not cells or not area or not usage:
        sys.exit(f"outline: no cell count, area or cell usage in {path}: FAIL")
    macro_lib_area = 0.0
    macro_lef_area = 0.0
    flops = 0
    for count, total, name in usage:
        if name in MACRO_LEF_AREA:
            macro_lib_area += float(total)
            macro_lef_area += int(count) * MACRO_LEF_AREA[name]
        elif name.startswith("DFFHQN"):
            flops += int(count)
    if macro_lef_area == 0.0 or flops == 0:
        sys.exit(f"outline: no macros or flops in the cell usage of {path}: FAIL")
    return int(cells.group(1)), float(area.group(1)) - macro_lib_area, macro_lef_area, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth_log")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--die-limit", type=float, default=28500.0)
    args = parser.parse_args()

    cells, cell_area, macro_area, flops = read_synthesis(args.synth_log)
    placed = cell_area + SCAN_SWAP_AREA * flops
    core_needed = (macro_area + placed) / (args.utilization / 100.0 - TAP_SHARE)
    print(f"outline: {cells} cells, {cell_area:.1f} um2 of standard cells, {flops} flops, macros {macro_area:.1f} um2")
    print(f"outline: with scan {placed:.1f} um2, core needed {core_needed:.1f} um2 at {args.utilization}%")

    # Try row counts around the ideal and keep the one nearest the target utilization
    best = None
    ideal_height = math.sqrt(core_needed / args.aspect)
    for rows in range(int(ideal_height / ROW_HEIGHT) - 20, int(ideal_height / ROW_HEIGHT) + 21):
        core_height = rows * ROW_HEIGHT
        die_height = core_height + 2 * CORE_MARGIN
        sites = round((args.aspect * die_height - 2 * CORE_MARGIN) / SITE_WIDTH)
        core_width = sites * SITE_WIDTH
        die_width = core_width + 2 * CORE_MARGIN
        core = core_width * core_height
        utilization = 100.0 * (macro_area + placed + TAP_SHARE * core) / core
        score = abs(utilization - args.utilization) + abs(die_width / die_height - args.aspect)
        if best is None or score < best[0]:
            best = (score, rows, sites, core_width, core_height, die_width, die_height, utilization)
    _, rows, sites, core_width, core_height, die_width, die_height, utilization = best
    die = die_width * die_height
    print(f"outline: core {core_width:.3f} x {core_height:.2f} um ({sites} sites by {rows} rows, "
          f"{core_width * core_height:.1f} um2), estimated utilization {utilization:.1f}%")
    print(f"outline: die {die_width:.3f} x {die_height:.2f} um ({die:.1f} um2), width over height "
          f"{die_width / die_height:.3f}")
    print(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.2f}")
    print(f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {CORE_MARGIN + core_width:.3f} {CORE_MARGIN + core_height:.2f}")
    if die > args.die_limit:
        print(f"outline: die {die:.1f} um2 over the limit of {args.die_limit:.0f} um2: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
