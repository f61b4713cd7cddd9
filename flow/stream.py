"""Stream out tl1's layout: the routed DEF with the kit's cell layouts merged in."""

import os
import sys

import pya

definition, output = sys.argv[1], sys.argv[2]
separator = sys.argv.index("--")
lefs = sys.argv[3:separator]
layouts = sys.argv[separator + 1:]

# Read the DEF with the kit's layer map and our own list of LEFs
technology = pya.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"stream: read {definition}, top cell {top.name}")

# Replace the cells' abstracts by the kit's layouts; the SRAM macros have none and stay as abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.startswith("fakeram"):
        cell.clear()
for path in layouts:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep only what the top cell uses, and fail on a cell that has no layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"stream: cells without a layout: {' '.join(sorted(empty)[:20])}")
result.write(output)
print(f"stream: wrote {output}")
