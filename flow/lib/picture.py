import sys
import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
colours = {"logic": 0x7f8fa6, "buffer": 0xe1b12c, "flop": 0x44bd32, "tap": 0x40739e,
           "macro": 0xc23616, "pin": 0x192a56, "die": 0x2f3640}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
numbers = {kind: number for number, kind in enumerate(colours)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = map(int, corners)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, number in numbers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0 if kind != "die" else 1
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image_with_options(picture, 900, 600, 0, 0, 0, db.DBox(), False)
