#!/usr/bin/env python3
"""Picture of a metal-only change: the wires that one GDS adds to and takes from another, over M1, in a window."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit's layer map (M2 to M7 and V1 to V6), and M1 for the cells beneath
METALS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
M1 = 19

parser = argparse.ArgumentParser()
parser.add_argument("gds_before")
parser.add_argument("gds_after")
parser.add_argument("png")
parser.add_argument("--window", nargs=4, type=float, default=[150.0, 0.0, 190.0, 95.0],
                    metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"change_picture: {path} has {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, number, window):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    box = window.to_itype(layout.dbu)
    result = db.Region(top.begin_shapes_rec_overlapping(index, box))
    return result & db.Region(box)


before, top_before = read(arguments.gds_before)
after, top_after = read(arguments.gds_after)
window = db.DBox(*arguments.window)

picture = db.Layout()
picture.dbu = after.dbu
top = picture.create_cell("change")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["cells", "added", "removed", "frame"], 1)}
top.shapes(layers["frame"]).insert(window.to_itype(picture.dbu))
top.shapes(layers["cells"]).insert(region(after, top_after, M1, window))
added = 0
removed = 0
for number in list(METALS.values()) + list(VIAS.values()):
    old = region(before, top_before, number, window)
    new = region(after, top_after, number, window)
    more = new - old
    less = old - new
    added += more.count()
    removed += less.count()
    top.shapes(layers["added"]).insert(more)
    top.shapes(layers["removed"]).insert(less)
if not added:
    sys.exit("change_picture: no wire added in the window")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "cells": ("#d0d0d0", "#e8e8e8"),
    "removed": ("#1f5fbf", "#1f5fbf"),
    "added": ("#d62728", "#d62728"),
    "frame": ("#000000", "#ffffff"),
}
for name, (frame, fill) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 1 if name == "frame" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
height = int(arguments.width * window.height() / window.width())
view.save_image(arguments.png, arguments.width, height)
print(f"change_picture: {added} shapes added (red) and {removed} taken out (blue) on M2 to M7 and V1 to V6 in "
      f"{arguments.window} um, drawn to {arguments.png}")
