"""GDS of the final block: the final DEF streamed with the platform's layer map, cells from their GDS."""

import os
import sys

import klayout.db as db

top = os.environ["TOP"]
final_dir = os.environ["FINAL_DIR"]
def_file = os.environ.get("GDS_DEF", os.path.join(final_dir, top + ".def"))
gds_file = os.environ.get("GDS_OUT", os.path.join(final_dir, top + ".gds"))
platform_dir = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
# The SRAM views have no layout, so their cells stay empty as black boxes.
empty_allowed = os.environ.get("GDS_EMPTY_CELLS", "fakeram7_").split()

# Cell layouts
cell_layouts = []
for path in cell_gds_files:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF with the platform's layer map; every LEF is named in full, since the technology file's LEF
# paths count from the DEF's folder and would drop the vias.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    sys.exit(f"gds: top cell is {top_cell.name}, not {top}")

# Every placed master needs a layout, except the black boxes
missing = []
for cell_index in top_cell.called_cells():
    cell = layout.cell(cell_index)
    if cell.bbox().empty() and not any(cell.name.startswith(prefix) for prefix in empty_allowed):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(list(top_cell.called_cells()))} cells under {top}")
