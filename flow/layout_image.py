# ==============================================================================
# layout_image.py  Draw a stage's layout as a small PNG
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "core": 0x808080,
    "cell": 0x9fb7d9,
    "flop": 0x2f6db5,
    "tap": 0xc0c0c0,
    "session": 0xd9822b,
    "clamp": 0x8a5ab0,
    "buffer": 0x3c9a5f,
    "clock": 0xd4145a,
    "pin_tm": 0xc0392b,
    "pin_cls": 0xe67e22,
    "pin_mtx": 0x16a085,
    "pin_mrx": 0x2980b9,
}
PIN_WEST = 0x000000

boxes_file, image_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chilaw_mtu")
layers = {}
for line in open(boxes_file):
    kind, *corners = line.split()
    if kind == "die":
        continue
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    x0, y0, x1, y1 = (float(value) for value in corners)
    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    kind = properties.source_name
    color = COLORS.get(kind, PIN_WEST if kind.startswith("pin_") else 0x404040)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "core" else 0
    properties.transparent = kind == "core"
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(image_file, 800, 640)
