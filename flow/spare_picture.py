import re
import sys

import pya

# Arguments (klayout -rd): gds_file, def_file, png_file, width

# SPARE MODULES
# A module is marked by a square around its flop, which the DEF places.
modules = []
in_components = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*- spare_m\d+_flop_0 \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                modules.append((int(found.group(1)), int(found.group(2))))
if not modules:
    print(f"spare_picture: no spare modules in {def_file}")
    sys.exit(1)

# LAYOUT
view = pya.LayoutView()
view.load_layout(gds_file, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu_def = 1000.0
marker = layout.layer(1000, 0)
half = int(round(15.0 / layout.dbu))
for x, y in modules:
    cx = int(round(x / dbu_def / layout.dbu))
    cy = int(round(y / dbu_def / layout.dbu))
    top.shapes(marker).insert(pya.Box(cx - half, cy - half, cx + half, cy + half))

# Only the cells' outlines on Activ, the lower metals and the markers are drawn, so that the modules stand out.
view.clear_layers()
shown = {(1, 0): 0x406080, (8, 0): 0x3050c0, (10, 0): 0x30a030, (1000, 0): 0xffd000}
for (number, datatype), color in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if number == 1000 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), height)
print(f"spare_picture: {len(modules)} modules marked in {png_file}")
