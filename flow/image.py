# ==============================================================================
# image.py: layout picture from a DEF with KLayout
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

design, stage, image = sys.argv[1:4]
congestion = sys.argv[4] if len(sys.argv) > 4 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Views
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
lefs.append(os.path.join(platform, "fakeram_256x64.lef"))
if design == "kohuhu_rse":
    lefs.append(os.path.abspath("build/rse_partition/abstract/rse_partition.lef"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(f"build/{design}/{stage}.def", options)
top = layout.top_cell()

# Picture layers
# Cells are drawn as their outlines, without fill, decap and tap cells,
# whose rails would cover every row, and without the grid's via cells.
outline = layout.layer(1000, 0)
logic = layout.layer(1001, 0)
blocks = layout.layer(1002, 0)
overflow = layout.layer(1003, 0)
top.shapes(outline).insert(top.bbox())
standard = re.compile(r"_ASAP7_75t_(L|R|SL)$")
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL)")
for instance in top.each_inst():
    name = instance.cell.name
    if name in ("fakeram_256x64", "rse_partition"):
        top.shapes(blocks).insert(instance.bbox())
    elif standard.search(name) and not skipped.match(name):
        top.shapes(logic).insert(instance.bbox())

# Global-route overflow, one box for each congested cell of the grid
entry = re.compile(r"capacity:\d+ usage:\d+ overflow:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
if congestion:
    with open(congestion) as stream:
        for match in entry.finditer(stream.read()):
            x0, y0, x1, y1 = (float(value) / layout.dbu for value in match.groups())
            top.shapes(overflow).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, colour, pattern in ((outline, "#000000", 1), (blocks, "#c8c8c8", 0),
                               (logic, "#3060c0", 0), (overflow, "#d02020", 0)):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

width = 900
box = top.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
