#!/usr/bin/env python3
"""Compare the release 2.0 hand-off views with release 1.2's: the LEF's outline and pins, and the Liberty port arcs."""

import argparse
import re
import sys
from collections import defaultdict

GROUPS = (("in_", "ingress"), ("cmd_", "command"), ("axi_", "AXI4"), ("out_", "redistributor"),
          ("mgmt_", "register port"), ("rst", "resets"), ("scan_", "scan"))
ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_views: no SIZE in {path}: FAIL")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                shapes.append((layer,) + tuple(rect_match.groups()))
            elif re.match(r"\s*(RECT|POLYGON|PATH|VIA)\b", line):
                sys.exit(f"compare_views: unread shape of pin {name} in {path}: {line.strip()}: FAIL")
        pins[name] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        sys.exit(f"compare_views: no PIN in {path}: FAIL")
    return size.groups(), pins


def read_liberty(path):
    arcs = {}
    current_pin = None
    related = kind = None
    for line in open(path):
        pin_match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if pin_match:
            current_pin = pin_match.group(1)
            continue
        related_match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if related_match:
            related = related_match.group(1)
            continue
        kind_match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind_match:
            kind = kind_match.group(1)
            continue
        values_match = re.match(r'\s*values\("([^"]+)"\)', line)
        if values_match and current_pin and kind in ARCS:
            first = float(values_match.group(1).split(",")[0])
            key = (current_pin, related, ARCS[kind])
            arcs[key] = max(arcs.get(key, first), first)
    if not arcs:
        sys.exit(f"compare_views: no port arc in {path}: FAIL")
    return arcs


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for prefix, label in GROUPS:
        if base.startswith(prefix):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the release 1.2 views")
    parser.add_argument("--new", required=True, help="folder of the release 2.0 views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare the outline and every pin's shapes
    failures = []
    old_size, old_pins = read_lef(f"{args.old}/itc.lef")
    new_size, new_pins = read_lef(f"{args.new}/itc.lef")
    if old_size != new_size:
        failures.append(f"outline {' x '.join(old_size)} became {' x '.join(new_size)}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(name) != new_pins.get(name):
            failures.append(f"pin {name} differs")
    signal = [name for name, (use, shapes) in old_pins.items() if use not in ("POWER", "GROUND")]
    supply = [name for name, (use, shapes) in old_pins.items() if use in ("POWER", "GROUND")]
    supply_shapes = sum(len(old_pins[name][1]) for name in supply)
    lines = ["LEF", "~~~", ""]
    lines.append(f"Outline {' x '.join(new_size)} um, {len(signal)} signal pins and {len(supply)} supply pins "
                 f"({supply_shapes} shapes) compared: "
                 + ("all equal." if not failures else f"{len(failures)} differences."))
    lines.append("")
    for failure in failures[:20]:
        print(f"compare_views: {failure}: FAIL")

    # Tabulate the port arcs by interface, arc kind and corner
    lines += ["Liberty port arcs", "~~~~~~~~~~~~~~~~~", "",
              "Each row gives the range over the interface's ports of the arc's value at the smallest slew and load "
              "(ps), in release 1.2 and release 2.0, and the largest change of one port.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Corner", "     - Interface", "     - Arc", "     - Release 1.2", "     - Release 2.0",
              "     - Largest change"]
    for corner in ("ss", "tt", "ff"):
        old_arcs = read_liberty(f"{args.old}/itc_{corner}.lib")
        new_arcs = read_liberty(f"{args.new}/itc_{corner}.lib")
        if set(old_arcs) != set(new_arcs):
            missing = len(set(old_arcs) ^ set(new_arcs))
            failures.append(f"{corner}: {missing} arcs are in one view only")
            print(f"compare_views: {corner}: {missing} arcs are in one view only: FAIL")
        rows = defaultdict(list)
        for key in sorted(set(old_arcs) & set(new_arcs)):
            pin, related, arc = key
            rows[(group_of(pin), related, arc)].append((old_arcs[key], new_arcs[key]))
        for (group, related, arc), pairs in sorted(rows.items()):
            old_values = [pair[0] for pair in pairs]
            new_values = [pair[1] for pair in pairs]
            change = max((pair[1] - pair[0] for pair in pairs), key=abs)
            lines += [f"   * - {corner.upper()}", f"     - {group} ({related})", f"     - {arc}",
                      f"     - {min(old_values):.1f} to {max(old_values):.1f}",
                      f"     - {min(new_values):.1f} to {max(new_values):.1f}", f"     - {change:+.1f}"]
    lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"compare_views: wrote {args.out}")
    if failures:
        print(f"compare_views: {len(failures)} differences in the LEF or the arcs: FAIL")
        sys.exit(1)
    print("compare_views: outline, signal pins and supply pins equal release 1.2's")


if __name__ == "__main__":
    main()
