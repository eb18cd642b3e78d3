import re
import sys

import pya

# Arguments (klayout -rd): gds_file, def_file, edits_file, png_file, width

# SPARES IN USE AND EDITED NETS
with open(edits_file) as stream:
    fields = [line.split("#")[0].split() for line in stream]
used = {field[1] for field in fields if len(field) == 4 and field[0] == "spare"}
edited = {field[3] for field in fields if len(field) == 4}

places = {}
members = {}
section = None
pending = ""
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        text, pending = pending, ""
        if section == "components":
            found = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
        else:
            found = re.match(r"\s*- (\S+)", text)
            if found and found.group(1).replace("\\", "") in edited:
                members[found.group(1)] = [cell.replace("\\", "") for cell in re.findall(r"\( (\S+) \S+ \)", text)]
missing = sorted(name for name in used if name not in places)
if not used or missing or not members:
    print(f"eco_picture: {len(used)} spares in use, {len(members)} edited nets found, missing {missing[:5]}")
    sys.exit(1)

# LAYOUT
view = pya.LayoutView()
view.load_layout(gds_file, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
scale = 1.0 / 1000.0 / layout.dbu
spare_marker = layout.layer(1001, 0)
net_marker = layout.layer(1002, 0)
half = int(round(12.0 / layout.dbu))
for name in used:
    x, y = places[name]
    cx, cy = int(round(x * scale)), int(round(y * scale))
    top.shapes(spare_marker).insert(pya.Box(cx - half, cy - half, cx + half, cy + half))

# Each edited net is drawn as a star from its first cell to the others.
width_dbu = int(round(3.0 / layout.dbu))
for net, cells in members.items():
    spots = [places[cell] for cell in cells if cell in places]
    for spot in spots[1:]:
        points = [pya.Point(int(round(spots[0][0] * scale)), int(round(spots[0][1] * scale))),
                  pya.Point(int(round(spot[0] * scale)), int(round(spot[1] * scale)))]
        top.shapes(net_marker).insert(pya.Path(points, width_dbu))

view.clear_layers()
shown = {(1, 0): 0x406080, (8, 0): 0x3050c0, (10, 0): 0x30a030, (1002, 0): 0xff40ff, (1001, 0): 0xff2020}
for (number, datatype), color in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if number >= 1000 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), height)
print(f"eco_picture: {len(used)} spares in use and {len(members)} edited nets marked in {png_file}")
