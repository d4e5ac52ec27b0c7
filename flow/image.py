# ==============================================================================
# image.py: layout picture from a DEF with KLayout
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# With --clock the routed clock nets are drawn over the cells, on M6 and M7
# in orange and on lower layers in red.
arguments = [argument for argument in sys.argv[1:] if argument != "--clock"]
clock = "--clock" in sys.argv[1:]
design, stage, image = arguments[0:3]
congestion = arguments[3] if len(arguments) > 3 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
suffix = f"_{os.environ['GRADE']}" if os.environ.get("GRADE") else ""

# Views
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
lefs.append(os.path.join(platform, "fakeram_256x64.lef"))
if design == "kohuhu_rse":
    lefs.append(os.path.abspath(f"build/rse_partition{suffix}/abstract/rse_partition.lef"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(f"build/{design}{suffix}/{stage}.def", options)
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

# Clock nets: the wire segments of every net marked USE CLOCK in the DEF
clock_upper = layout.layer(1004, 0)
clock_lower = layout.layer(1005, 0)
if clock:
    statement = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    scale = 1.0
    with open(f"build/{design}{suffix}/{stage}.def") as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = 1.0 / (float(units.group(1)) * layout.dbu)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    drawn = 0
    for entry in nets.split("\n    - ")[1:]:
        header = entry.split("\n", 1)[0]
        if "+ USE CLOCK" not in header and "+ USE CLOCK" not in entry[:2000]:
            continue
        drawn += 1
        for layer_name, points in statement.findall(entry):
            target = clock_upper if layer_name in ("M6", "M7") else clock_lower
            previous = None
            for x, y in point.findall(points):
                x = previous[0] if x == "*" else int(int(x) * scale)
                y = previous[1] if y == "*" else int(int(y) * scale)
                if previous is not None and (x, y) != previous:
                    top.shapes(target).insert(db.Path([db.Point(*previous), db.Point(x, y)], int(0.6 / layout.dbu)))
                previous = (x, y)
    if drawn == 0:
        sys.exit(f"image: no clock net in build/{design}{suffix}/{stage}.def")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
layers = [(outline, "#000000", 1), (blocks, "#c8c8c8", 0),
          (logic, "#3060c0", 0), (overflow, "#d02020", 0)]
if clock:
    layers[2] = (logic, "#b8c8e8", 0)
    layers += [(clock_lower, "#d02020", 0), (clock_upper, "#f09000", 0)]
for layer, colour, pattern in layers:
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
