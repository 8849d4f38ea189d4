"""GDS of the final layout: the DEF's wires and pins with the kit's cell layouts merged in."""
import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "granadilla_rab"

# Layer map and LEF files of the platform
technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
lefdef = technology[technology.index("<lefdef>"):]
layer_map = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef).group(1)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = ""
config.layer_map = db.LayerMap.from_string("\n".join(entry.strip("'") for entry in layer_map.split("';'")))
config.create_other_layers = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"gds: no cell {top_name} in {def_path}")

# Cell layouts
# Each standard cell that the DEF made from its LEF is replaced by the kit's own layout. The SRAM macros
# have no layout in the kit, so they stay empty cells, as black boxes.
cells = db.Layout()
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells.read(os.path.join(platform, "gds", name))
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    source = cells.cell(cell.name)
    if source is None:
        if cell.name.startswith("fake"):
            cell.clear()
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

layout.write(gds_path)
print(f"gds: {replaced} cells from the kit, written to {gds_path}")
