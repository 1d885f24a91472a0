# Hand-off layout read-back
import re
import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]

# Read the outline from the abstract
with open(lef_file) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
if not size:
    sys.exit(f"readback: no SIZE in {lef_file}")
width, height = float(size.group(1)), float(size.group(2))

# Read the layout and find its one top cell
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["xdec"]:
    sys.exit(f"readback: {gds_file} has the top cells {tops}, not xdec alone")
top = layout.top_cell()
print(f"readback: {gds_file} read, top cell xdec, {layout.cells()} cells, {top.child_instances()} instances in the top")

# Check that the layout fills the abstract's outline and stays inside it
# A layout that reaches past the outline would overlap a neighbour, and one much smaller
# than it was written from another layout.
box = top.dbbox()
tolerance = 0.001
if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
    sys.exit(f"readback: the layout spans {box}, past the outline of {width} x {height} um")
if box.width() < width - 1.0 or box.height() < height - 1.0:
    sys.exit(f"readback: the layout spans {box.width():.2f} x {box.height():.2f} um, short of the outline of {width} x {height} um")
print(f"readback: the layout spans {box.width():.3f} x {box.height():.3f} um inside the outline of {width} x {height} um")
