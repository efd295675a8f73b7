# ============================================================================
# stream_gds.py  GDS of a routed DEF with the cells' layouts merged
# ============================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["TOP"]
lefs = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
# Macros without a layout in the kit stay empty cells, black boxes to the decks.
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", r"^(fakeram|fakeregfile)"))

# ============================================================================
# Routed DEF
# ============================================================================

# The technology gives the layer map and the pin datatype. Its LEF paths
# count from the DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# Cells drawn from their LEF are emptied, so that the cell layouts replace
# them; the router's vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ============================================================================
# Cell layouts
# ============================================================================

for gds in cell_gds:
    layout.read(gds)

# Only the design's own tree goes out.
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top_name)
out_top.copy_tree(top)

errors = 0
for cell in out.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1

# ============================================================================
# Pin shapes as metal
# ============================================================================

# The pin shapes of a block are copied to the drawn datatype, so that the
# parent's wires that end on them meet metal.
if os.environ.get("PINS_AS_METAL") == "1":
    copied = 0
    for info in list(out.layer_infos()):
        if info.datatype != 251:
            continue
        source = out.layer(info)
        target = out.layer(info.layer, 0)
        shapes = out_top.shapes(source)
        for shape in shapes.each():
            out_top.shapes(target).insert(shape)
            copied += 1
    print(f"stream_gds: {copied} pin shapes copied to the drawn datatype")

out.write(os.environ["GDS"])
print(f"stream_gds: wrote {os.environ['GDS']} with {out.cells()} cells")
sys.exit(1 if errors else 0)
