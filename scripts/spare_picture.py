#!/usr/bin/env python3
"""Floorplan picture of a final DEF: macros, the always-on region, the spare islands and the other cells."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

# Cell sizes: macros by name, standard cells drawn as one site row high and their LEF width unknown here
SIZES = {"fakeram_256x128": (16720, 84000), "fakeregfile_128x64": (8360, 33600)}
ROW = 270

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "spare_sw", "spare_ao", "always_on"], 1)}

points = [db.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
if len(points) == 2:
    top.shapes(layers["die"]).insert(db.Box(points[0], points[1]))
else:
    top.shapes(layers["die"]).insert(db.Polygon(points))

spares = {"sw": 0, "ao": 0}
islands = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    name, master, x, y, _ = match.groups()
    x, y = int(x), int(y)
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master in SIZES:
        width, height = SIZES[master]
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + width, y + height))
        continue
    spare = re.match(r"spare_(sw|ao)_(\d+)_", name)
    if spare:
        spares[spare.group(1)] += 1
        key = (spare.group(1), int(spare.group(2)))
        box = islands.get(key, db.Box(x, y, x, y + ROW))
        islands[key] = box + db.Box(x, y, x + 500, y + ROW)
    else:
        top.shapes(layers["cell"]).insert(db.Box(x, y, x + 200, y + ROW))
# Islands are a row high and about 5 um long, so each is drawn 1.5 um larger all round to show at this scale
margin = int(1.5 * units)
for (domain, _), box in islands.items():
    top.shapes(layers[f"spare_{domain}"]).insert(box.enlarged(margin, margin))
if not spares["sw"] or not spares["ao"]:
    sys.exit(f"spare_picture: spares found {spares}, none in one domain")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {
    "die": ("#000000", "#ffffff", 1),
    "cell": ("#c8c8c8", "#c8c8c8", 0),
    "macro": ("#4a6fa5", "#9fb8dc", 0),
    "spare_sw": ("#d62728", "#d62728", 0),
    "spare_ao": ("#ff7f0e", "#ff7f0e", 0),
}
for name, (frame, fill, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(arguments.width * (die[-1] if len(die) == 4 else max(die[1::2])) / max(die[0::2]))
view.save_image(arguments.png, arguments.width, height)
print(f"spare_picture: {spares['sw']} switched and {spares['ao']} always-on spares in {len(islands)} islands drawn to {arguments.png}")
