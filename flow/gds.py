# GDS merge
import os
import re
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["R", "L", "SL"]
macros = ["fakeram7_64x256", "fakeregfile_128x64"]

# Read the routed DEF over the kit's LEF views
# The LEF files are given by absolute path, because the technology file's own path
# counts from the DEF's folder and a DEF read from elsewhere loses its vias.
tech = db.Technology()
tech.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
)
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
print(f"gds: read {def_file}, {layout.cells()} cells")

# Clear the abstracts of the cells, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' layouts
for vt in vts:
    path = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"gds: reading {path}")
    layout.read(path)

# Copy the top cell and what it uses into a clean layout
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Check that every cell has a layout
# The kit ships no layout for the fakeram and fakeregfile macros, so they stay empty black
# boxes, as the stock flow allows with GDS_ALLOW_EMPTY.
allow_empty = re.compile(r"fake.*")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: macro {cell.name} has no layout in the kit and stays an empty black box")
        else:
            print(f"gds: error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, no GDS written")

merged.write(gds_file)
print(f"gds: wrote {gds_file}, {merged.cells()} cells")
