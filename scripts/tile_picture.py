#!/usr/bin/env python3
# Tile layout picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# read the cell sizes from the kit's LEF views
sizes = {}
for lef_path in lef_paths:
    for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef_path).read(), re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

# sort the placed cells into groups by instance name
print(f"picture: reading {def_path}")
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
groups = {
    "cells": (0xc8c8c8, 0),
    "window": (0x1f4e9c, 0),
    "lane0": (0xc0392b, 0),
    "lane1": (0xe67e22, 0),
    "lane2": (0x27ae60, 0),
    "lane3": (0x8e44ad, 0),
    "bands": (0xc71585, 5),
    "straps": (0x555555, 0),
    "outline": (0x000000, 1),
}
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("tau_tile")
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(groups)}
scale = 1.0

counts = dict.fromkeys(groups, 0)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \S+\s*)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    width, height = sizes.get(master, (0.0, 0.0))
    group = "cells"
    if re.search(r"u_window/window", name):
        group = "window"
    else:
        lane = re.match(r"g_lane\\?\[(\d)\\?\]\.u_lane/stage\d+_", name)
        if lane:
            group = f"lane{lane.group(1)}"
    canvas.shapes(layers[group]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    counts[group] += 1

# draw the M6 bands, the M6 straps and the outline from the DEF text
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
canvas.shapes(layers["outline"]).insert(db.Box(*[round(value * scale) for value in die]))
for match in re.finditer(r"- LAYER M6 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
    canvas.shapes(layers["bands"]).insert(db.Box(*[round(int(value) * scale) for value in match.groups()]))
for match in re.finditer(r"(?:NEW|ROUTED) M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text):
    width, x0, y0, x1, y1 = match.groups()
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    half = int(width) // 2
    box = db.Box(int(x0), int(y0) - half, int(x1), int(y1) + half)
    canvas.shapes(layers["straps"]).insert(box)
print("picture: " + ", ".join(f"{count} {name}" for name, count in counts.items() if count))

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (color, pattern) in groups.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(groups).index(name) + 1}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.transparent = name == "bands"
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 600, 1200)
print(f"picture: wrote {png_path}")
