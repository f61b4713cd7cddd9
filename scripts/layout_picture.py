# Layout picture from a DEF

import os
import re
import sys

import pya

if len(sys.argv) not in (3, 4):
    sys.exit("usage: layout_picture.py LAYOUT.def PICTURE.png [ROUTER_VIOLATIONS.rpt] (LEF files in the LEFS variable)")
layout_path, picture_path = sys.argv[1], sys.argv[2]
violations_path = sys.argv[3] if len(sys.argv) == 4 else None
lefs = os.environ.get("LEFS", "").split()
if not lefs:
    sys.exit("layout_picture: LEFS names no LEF file")
physical_cells = ("FILLER", "DECAP", "TAPCELL")

# Read the used spares of an ECO's spare map, given by SPARE_MAP, to draw them apart
used_spares = set()
if os.environ.get("SPARE_MAP"):
    with open(os.environ["SPARE_MAP"]) as spare_map:
        next(spare_map)
        used_spares = {line.split()[0] for line in spare_map if line.strip()}
    print(f"layout_picture: {len(used_spares)} used spares from {os.environ['SPARE_MAP']}")

# Read the DEF with the technology, cell and macro LEFs, keeping the component names
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = 1
options.lefdef_config = lefdef
print(f"layout_picture: reading {layout_path} with {len(lefs)} LEF files")
view = pya.LayoutView()
view.load_layout(layout_path, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
name_key = 1

# Hide every drawn layer, then draw the floorplan on layers of its own
for layer in view.each_layer():
    layer.visible = False
cells_layer = layout.layer(1000, 0)
macros_layer = layout.layer(1001, 0)
labels_layer = layout.layer(1002, 0)
markers_layer = layout.layer(1003, 0)
outline_layer = layout.layer(1004, 0)
spares_layer = layout.layer(1005, 0)
used_layer = layout.layer(1006, 0)
top.shapes(outline_layer).insert(top.bbox())

# Draw the logic cells and the spare cells, and outline and name each macro
logic_cells = 0
spare_cells = 0
used_cells = 0
macros = 0
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("fakeram"):
        name = str(instance.property(name_key) or master)
        numbers = re.findall(r"\d+", name.split(".")[0])
        kind = "tag" if "tag" in name else "data"
        top.shapes(macros_layer).insert(box)
        label = pya.Text(f"{kind[0]}{numbers[0] if numbers else ''}", box.center().x, box.center().y)
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(labels_layer).insert(label)
        macros += 1
    elif str(instance.property(name_key) or "") in used_spares:
        top.shapes(used_layer).insert(box.enlarged(600, 600))
        used_cells += 1
    elif "_ASAP7_75t_" in master and str(instance.property(name_key) or "").startswith("spare_"):
        top.shapes(spares_layer).insert(box.enlarged(300, 300))
        spare_cells += 1
    elif "_ASAP7_75t_" in master and not master.startswith(physical_cells):
        top.shapes(cells_layer).insert(box)
        logic_cells += 1
print(f"layout_picture: {macros} macros, {logic_cells} logic cells, {spare_cells} unused and {used_cells} used "
      "spare cells drawn, fill and taps left out")
if used_cells != len(used_spares):
    sys.exit(f"layout_picture: the layout holds {used_cells} of the {len(used_spares)} used spares")

# Mark each violation of the router's report, widened so that it shows at this scale
markers = 0
if violations_path:
    text = open(violations_path).read()
    for box in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        x0, y0, x1, y1 = (float(value) for value in box)
        top.shapes(markers_layer).insert(pya.DBox(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3).to_itype(layout.dbu))
        markers += 1
    print(f"layout_picture: {markers} violation markers from {violations_path}")


# Style the picture's layers
def show(source, fill, frame, pattern, width=1, name=""):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    node.name = name
    view.insert_layer(view.end_layers(), node)


show("1004/0", 0x000000, 0xffffff, 1, 2, "die")
show("1000/0", 0x9a9a9a, 0x9a9a9a, 0, 0, "logic cells")
show("1001/0", 0x2f5f9f, 0x7fb2ff, 2, 3, "macros")
show("1002/0", 0xffffff, 0xffffff, 1, 1, "macro names")
show("1005/0", 0xffd21f, 0xffd21f, 0, 1, "spare cells")
show("1006/0", 0x30e0ff, 0x30e0ff, 0, 1, "used spare cells")
show("1003/0", 0xff3030, 0xff3030, 0, 1, "violations")
view.set_config("background-color", "#000000")
view.set_config("text-font", "0")
view.set_config("text-color", "#ffffff")
view.set_config("text-lazy-rendering", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 1200, 760)
print(f"layout_picture: wrote {picture_path}")
