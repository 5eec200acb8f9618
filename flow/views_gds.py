# GDS of the hand-off views read back: one top cell of the block's name, with every shape on the die
import re
import sys

import klayout.db as db

gds_path, lef_path = sys.argv[1], sys.argv[2]
with open(lef_path) as lef:
    text = lef.read()
name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
failures = 0
if tops != [name]:
    print(f"views_gds: FAIL top cells {tops}, expected {name}")
    sys.exit(1)
top = layout.cell(name)
die = db.DBox(0, 0, width, height).to_itype(layout.dbu)
print(f"views_gds: top cell {name}, {layout.cells()} cells, bounding box {top.dbbox()} um")

# Shapes of the top cell itself that reach past the die
for index in layout.layer_indexes():
    for shape in top.each_shape(index):
        if not die.contains(shape.bbox().p1) or not die.contains(shape.bbox().p2):
            print(f"views_gds: FAIL layer {layout.get_info(index)} shape {shape.dbbox()} reaches past the die")
            failures += 1

# Cells without a layout, such as memories that stand only as abstracts
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"views_gds: {len(empty)} cells without shapes: {' '.join(sorted(empty))}")
sys.exit(1 if failures else 0)
