#!/usr/bin/env python3
# GDS view without time stamps

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_views.py IN.gds OUT.gds")
source, target = sys.argv[1:]

# Write the layout again with zero dates, so that an unchanged layout gives the same bytes
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"views: {target} written from {source} without time stamps, {layout.cells()} cells")
