import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, pins_file, picture = sys.argv[1:4]
kinds = ("die", "cell", "tap", "macro", "pin", "dmd", "fill")
colours = {"die": 0x000000, "cell": 0x4a90d9, "tap": 0xa0a0a0, "macro": 0xd0802a, "pin": 0xc02020,
           "dmd": 0x10a010, "fill": 0x8020c0}

# MOVED PINS
# The ECO's pin report gives each moved port's new x; the south pins sit on the die's lower edge.
moved = {}
with open(pins_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 6 and words[1] in ("dmd", "fill"):
            moved[round(float(words[4]) * 1000)] = words[1]

layout = db.Layout()
layout.dbu = 0.001
drawing = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        box = db.Box(x1, y1, x2, y2)
        if kind == "pin":
            centre = (x1 + x2) // 2
            group = next((moved[x] for x in (centre - 1, centre, centre + 1) if x in moved), None)
            kind = group or "pin"
            # Pins are a few tens of nanometres wide: draw them larger to see them, moved ones more so.
            box = box.enlarged(300, 300) if group is None else db.Box(x1 - 150, y1 - 3000, x2 + 150, y2 + 3000)
        drawing.shapes(layers[kind]).insert(box)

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
view.save_image(picture, 1200, 600)
print(f"wrote {picture}, {len(moved)} moved pins marked")
