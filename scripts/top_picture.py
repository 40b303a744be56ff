#!/usr/bin/env python3
# Top layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# one layer per kind of outline
styles = {
    "die": (0x303030, 1),
    "cell": (0x8c8c8c, 0),
    "sram": (0xe07b00, 0),
    "tile": (0x4f7fb0, 0),
    "pin": (0xc00000, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tau_top")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
print(f"picture: reading {boxes_path}")
for line in open(boxes_path):
    kind, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# draw the layers in the order above, later ones on top
layout_path = png_path.rsplit(".", 1)[0] + ".oas"
layout.write(layout_path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_path, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    kind = list(styles)[node.source_layer]
    color, pattern = styles[kind]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()

box = top.bbox()
width = 1400
view.save_image(png_path, width, int(width * box.height() / box.width()))
print(f"picture: wrote {png_path}")
