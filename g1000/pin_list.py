#!/usr/bin/env python3
"""Signal pins of a DEF, one line each: name, layer and the absolute box in database units."""

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_list: no PINS section in {args.def_file}: FAIL")

    # Take each signal pin's one shape, moved to its placement
    lines = []
    for match in PIN.finditer(section.group(2)):
        name, body = match.group(1), match.group(2)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        shapes = SHAPE.findall(body)
        place = PLACE.search(body)
        if len(shapes) != 1 or not place:
            sys.exit(f"pin_list: {name} has {len(shapes)} shapes and {'a' if place else 'no'} placement: FAIL")
        if place.group(4) != "N":
            sys.exit(f"pin_list: {name} is placed {place.group(4)}, only N is read: FAIL")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        lines.append(f"{name} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}")

    if not lines:
        sys.exit(f"pin_list: no signal pin in {args.def_file}: FAIL")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_list: {len(lines)} signal pins from {args.def_file}")


if __name__ == "__main__":
    main()
