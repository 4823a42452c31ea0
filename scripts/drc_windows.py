#!/usr/bin/env python3
"""Windows of the die that each DRC draw checked."""

import argparse
import glob
import os
import sys

import klayout.db as kdb


def window_of(layout):
    # The deck cuts the layers to a window of about 11 um, some only across their own direction, and a
    # few layers hold only small shapes. A window is known by the centre of its busiest layer that is
    # cut both ways, to 4 um.
    best = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        region = kdb.Region(layout.top_cell().begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() > 20.0 or extent.height() > 20.0:
            continue
        if best is None or region.count() > best[0]:
            best = (region.count(), extent.center())
    if best is None:
        return None
    centre = best[1]
    return (round(centre.x / 4.0), round(centre.y / 4.0))


def draw_windows(folder):
    windows = set()
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}: FAIL")
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        window = window_of(layout)
        if window is None:
            sys.exit(f"drc_windows: {path} holds no shapes that locate its window: FAIL")
        windows.add(window)
    if len(windows) != len(files):
        sys.exit(f"drc_windows: {len(files)} files in {folder} fall in {len(windows)} windows: FAIL")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=400, help="windows of the die")
    parser.add_argument("folders", nargs="+", help="drc folders of the draws, in order")
    args = parser.parse_args()

    seen = set()
    for folder in args.folders:
        windows = draw_windows(folder)
        new = windows - seen
        seen |= windows
        print(f"drc_windows: {folder}: {len(windows)} windows, {len(new)} not in an earlier draw, {len(seen)} so far")
    print(f"drc_windows: {len(seen)} of {args.windows} windows checked")


if __name__ == "__main__":
    main()
