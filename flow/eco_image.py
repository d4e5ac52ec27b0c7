# ==============================================================================
# eco_image.py: die picture with the patched cells marked
# ==============================================================================
"""Usage: python3 flow/eco_image.py ECO_DIR CELL_FILE IMAGE"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

build, cell_file, image = sys.argv[1:4]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
suffix = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""

lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
lefs.append(os.path.join(platform, "fakeram_256x64.lef"))
lefs.append(os.path.abspath(f"build/rse_partition{suffix}/abstract/rse_partition.lef"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(os.path.join(build, "8_final.def"), options)
top = layout.top_cell()

# Picture layers
outline = layout.layer(1000, 0)
logic = layout.layer(1001, 0)
blocks = layout.layer(1002, 0)
marks = layout.layer(1003, 0)
top.shapes(outline).insert(top.bbox())
standard = re.compile(r"_ASAP7_75t_(L|R|SL)$")
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL)")
for instance in top.each_inst():
    name = instance.cell.name
    if name in ("fakeram_256x64", "rse_partition"):
        top.shapes(blocks).insert(instance.bbox())
    elif standard.search(name) and not skipped.match(name):
        top.shapes(logic).insert(instance.bbox())

# Each patched cell gets a ring of 8 um, since a cell is under a pixel wide
count = 0
with open(cell_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"eco_image: unreadable line in {cell_file}: {line.strip()}")
        x0, y0, x1, y1 = (float(value) / layout.dbu for value in fields[1:])
        centre = db.Point(int((x0 + x1) / 2), int((y0 + y1) / 2))
        outer = db.Box(centre, centre).enlarged(int(4 / layout.dbu), int(4 / layout.dbu))
        inner = outer.enlarged(int(-1.5 / layout.dbu), int(-1.5 / layout.dbu))
        ring = db.Region(outer) - db.Region(inner)
        top.shapes(marks).insert(ring)
        count += 1
if count == 0:
    sys.exit(f"eco_image: no cell in {cell_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, colour, pattern in [(outline, "#000000", 1), (blocks, "#c8c8c8", 0),
                               (logic, "#b8c8e8", 0), (marks, "#d02020", 0)]:
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

width = 1000
box = top.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"eco_image: {count} cells marked in {image}")
