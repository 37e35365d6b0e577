import os
import re
import sys

import klayout.db as db

def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The kit's cell layouts replace the abstracts that the LEFs gave. A placed cell that no
# GDS provides would leave a hole, so it stops the merge.
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.name in macros}
provided = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in abstracts and cell.name not in provided:
            target = abstracts[cell.name]
            target.clear()
            target.copy_tree(cell)
            provided.add(cell.name)

missing = sorted(set(abstracts) - provided)
if missing:
    print("no GDS for " + " ".join(missing), file=sys.stderr)
    sys.exit(1)

# Pin shapes go on the drawing datatype too, so that wires of the chip level that end on
# them are joined in the drawing layers.
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(out_file)
print(f"gds: {out_file}, {len(provided)} cells from the kit")
