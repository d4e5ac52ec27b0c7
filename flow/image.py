# ==============================================================================
# image.py: layout picture from a DEF with KLayout
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

design, stage, image = sys.argv[1:4]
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

# Die outline, cell pins on M1 (placement density), macro blockages and the
# ports. Supply straps are left out, as they hide the placement.
shown = {
    (31, 0): "#000000",
    (12, 2): "#3060c0",
    (18, 3): "#c04040",
    (20, 2): "#20a020",
    (18, 2): "#20a020",
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(f"build/{design}/{stage}.def", options, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    colour = shown.get((info.layer, info.datatype))
    if colour is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = {31: 1, 18: 0, 20: 0}.get(info.layer, 5)
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

width = 900
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
