#!/usr/bin/env python3
"""Copy of a GDS with one standard cell instance of the top moved by one site: make_moved_cell_gds.py IN OUT"""
import sys

import klayout.db as db

SITE = 0.054
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# The first scan flop, by position, so the copy is the same on every run. A flop has LISD, gate cut
# and M1 shapes of its own, which no neighbour can cover when it moves.
found = None
for instance in top.each_inst():
    if instance.cell.name.startswith("SDFHx1_ASAP7_75t_"):
        key = (instance.trans.disp.y, instance.trans.disp.x)
        if found is None or key < found[0]:
            found = (key, instance)
if found is None:
    sys.exit(f"make_moved_cell_gds: no scan flop in {source}")
instance = found[1]
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE, 0.0))
layout.write(target)
print(f"moved {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) by {SITE} um in x, written to {target}")
