#!/usr/bin/env python3
"""Pins by edge and Liberty port arcs of the release 3.0 views beside release 1.2's."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "g1000"))
from compare_views import group_of, read_lef, read_liberty  # noqa: E402


def edge_of(shapes, width, height):
    layer, x1, y1, x2, y2 = shapes[0]
    x = (float(x1) + float(x2)) / 2
    y = (float(y1) + float(y2)) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the release 1.2 views")
    parser.add_argument("--new", required=True, help="folder of the release 3.0 views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    old_size, old_pins = read_lef(f"{args.old}/itc.lef")
    new_size, new_pins = read_lef(f"{args.new}/itc.lef")
    old_signal = {name for name, (use, shapes) in old_pins.items() if use not in ("POWER", "GROUND")}
    new_signal = {name for name, (use, shapes) in new_pins.items() if use not in ("POWER", "GROUND")}
    if old_signal != new_signal:
        failures.append(f"{len(old_signal ^ new_signal)} signal ports in one view only")

    # Count the signal pins of each interface on each edge, in both outlines
    lines = ["LEF", "~~~", "", f"Release 1.2 outline {' x '.join(old_size)} um, release 3.0 {' x '.join(new_size)} um. "
             f"{len(new_signal)} signal pins in both.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Interface", "     - Release 1.2 edges", "     - Release 3.0 edges"]
    edges = defaultdict(lambda: [defaultdict(int), defaultdict(int)])
    for index, (size, pins) in enumerate(((old_size, old_pins), (new_size, new_pins))):
        width, height = float(size[0]), float(size[1])
        for name in sorted(new_signal & old_signal):
            edges[group_of(name)][index][edge_of(pins[name][1], width, height)] += 1
    for group, (old_edges, new_edges) in sorted(edges.items()):
        text = [", ".join(f"{count} {edge}" for edge, count in sorted(side.items())) for side in (old_edges, new_edges)]
        lines += [f"   * - {group}", f"     - {text[0]}", f"     - {text[1]}"]
        if set(old_edges) != set(new_edges):
            failures.append(f"{group} pins moved to another edge")
    lines.append("")

    # Tabulate the port arcs by interface, arc kind and corner
    lines += ["Liberty port arcs", "~~~~~~~~~~~~~~~~~", "",
              "Each row gives the range over the interface's ports of the arc's value at the smallest slew and load "
              "(ps), in release 1.2 and release 3.0, and the largest change of one port.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Corner", "     - Interface", "     - Arc", "     - Release 1.2", "     - Release 3.0",
              "     - Largest change"]
    for corner in ("ss", "tt", "ff"):
        old_arcs = read_liberty(f"{args.old}/itc_{corner}.lib")
        new_arcs = read_liberty(f"{args.new}/itc_{corner}.lib")
        if set(old_arcs) != set(new_arcs):
            failures.append(f"{corner}: {len(set(old_arcs) ^ set(new_arcs))} arcs are in one view only")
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
    for failure in failures:
        print(f"compare_views: {failure}: FAIL")
    if failures:
        sys.exit(1)
    print("compare_views: the same ports on the same edges and the same arcs as release 1.2")


if __name__ == "__main__":
    main()
