import sys

import klayout.db as db
import klayout.lay as lay

boxes_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# One colour per unit, direction A in blues, direction B in greens
colours = {
    "die": 0xffffff,
    "macro": 0x606060,
    "u_direction_a.u_unpack": 0x1f4e9c,
    "u_direction_a": 0x4f8fdf,
    "u_direction_a.u_format": 0x9cc3f0,
    "u_direction_b.u_unpack": 0x1d6b2f,
    "u_direction_b": 0x3fae58,
    "u_direction_b.u_format": 0xa5dcae,
    "u_tag": 0xc0392b,
    "u_latency": 0xe67e22,
    "u_control": 0x8e44ad,
    "u_ts_sync": 0xd35fb7,
    "u_enable": 0x000000,
    "other": 0xb0b0b0,
}

# GEOMETRY
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("toyon_tld")
layers = {}
for number, unit in enumerate(colours):
    layers[unit] = layout.layer(number + 1, 0)

with open(boxes_path) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for unit, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x202020 if unit in ("die", "macro") else colour
    properties.dither_pattern = 1 if unit == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, width * 11 // 20)
