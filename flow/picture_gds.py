import os
import sys

import klayout.db as db
import klayout.lay as lay

design = os.environ["DESIGN"]
source = os.environ.get("GDS", f"build/{design}/final/{design}.gds")
target = os.environ.get("PNG", f"runs/{design}.route.png")
width = int(os.environ.get("WIDTH", "1600"))

# The routed picture is drawn from the merged GDS, which holds the wires of
# the top and of every slice.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(source, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
if top is None:
    sys.exit(f"picture: {source} has no top cell")

# signal metals, without M8 and M9, whose power straps would cover the rest;
# LAYERS=supply draws the top's M8 and M9 supply straps alone
colours = [
    ("M2", 20, 0xa0a8b0),
    ("M3", 30, 0x4c78a8),
    ("M4", 40, 0x59a14f),
    ("M5", 50, 0xb07aa1),
    ("M6", 60, 0xedc948),
    ("M7", 70, 0xe15759),
]
if os.environ.get("LAYERS") == "supply":
    colours = [
        ("M8", 80, 0x4c78a8),
        ("M9", 90, 0xe15759),
    ]
view.clear_layers()
drawn = 0
for name, number, colour in colours:
    if layout.find_layer(number, 0) is None:
        continue
    drawn += 1
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

if drawn == 0:
    sys.exit(f"picture: {source} has none of the layers drawn")

view.max_hier()
box = top.dbbox()
# WINDOW="x0 y0 x1 y1" (um) draws a part of the layout
if os.environ.get("WINDOW"):
    box = db.DBox(*[float(value) for value in os.environ["WINDOW"].split()])
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(target, width, height, 0, 0, 0, box, False)
print(f"picture: {target} {width} x {height}")
