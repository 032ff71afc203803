import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1:3]
kinds = ("die", "cell", "tap", "macro", "pin")
colours = {"die": 0x000000, "cell": 0x4a90d9, "tap": 0xa0a0a0, "macro": 0xd0802a, "pin": 0xc02020}

layout = db.Layout()
layout.dbu = 0.001
drawing = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        box = db.Box(x1, y1, x2, y2)
        # Pins are a few tens of nanometres wide: draw them larger to see them.
        drawing.shapes(layers[kind]).insert(box.enlarged(300, 300) if kind == "pin" else box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for number, kind in enumerate(kinds):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1200)
print(f"wrote {picture}")
