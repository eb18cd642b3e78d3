import os
import sys

import pya

KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# The DEF is read in its own folder, where the layer map looks for what the DEF names, so that every via stays.
def_path = os.path.abspath(def_file)
gds_path = os.path.abspath(gds_file)
os.chdir(os.path.dirname(def_path))

# CELL LAYOUTS
cell_layouts = []
for path in [f"{KIT}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [f"{KIT}/sg13g2_sram/gds/{macro}.gds" for macro in MACROS]:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
drawn = {cell.name for layout in cell_layouts for cell in layout.each_cell()}

# DEF
technology = pya.Technology()
technology.load(f"{PLATFORM}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
    [f"{KIT}/sg13g2_sram/lef/{macro}.lef" for macro in MACROS]
lefdef.map_file = f"{PLATFORM}/sg13g2.map"
lefdef.instance_property_name = 1
lefdef.macro_layouts = cell_layouts
design = pya.Layout()
design.read(def_path, options)

# Every cell that the design places must come from the kit's layouts, not from its LEF abstract.
top = design.top_cell()
placed = {design.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in drawn and not name.lower().startswith("via"))
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)

design.write(gds_path)
print(f"gds: wrote {gds_path}, {len(placed)} kinds of cell placed in {top.name}")
