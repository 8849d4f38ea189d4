#!/usr/bin/env python3
"""Copy of a GDS with every M5 shape of the top cell removed: make_metal_change_gds.py IN OUT"""
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.find_layer(50, 0)
if layer is None:
    sys.exit(f"make_metal_change_gds: no M5 (50/0) in {source}")
count = top.shapes(layer).size()
if count == 0:
    sys.exit(f"make_metal_change_gds: the top cell of {source} has no M5 shapes")
top.shapes(layer).clear()
layout.write(target)
print(f"removed {count} M5 shapes of {top.name}, written to {target}")
