#!/usr/bin/env python3
# Top outline from the tile's size

import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# core inset from the die on every side, so that no rail lies on the die edge
CORE_INSET = 0.540
# tile pitch on both the site grid and the M5 track grid
TILE_GRID = 0.432
TILES = 8


def macro_size(path, name):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, text, re.S)
    if not found:
        sys.exit("top_outline: no SIZE for %s in %s" % (name, path))
    return float(found.group(1)), float(found.group(2))


def main():
    arguments = [word for word in sys.argv[1:] if word != "--core"]
    if len(arguments) != 5:
        sys.exit("usage: top_outline.py [--core] TILE_LEF CHANNEL BAND STRIP MARGIN (prints x0 y0 x1 y1 in um)")
    tile_lef, channel, band, strip, margin = arguments[0], *map(float, arguments[1:])
    tile_width, tile_height = macro_size(tile_lef, "tau_tile")

    pitch = round((tile_width + channel) / TILE_GRID) * TILE_GRID
    width = 2 * margin + (TILES - 1) * pitch + tile_width
    width = math.ceil(width / SITE_WIDTH - 1e-6) * SITE_WIDTH
    height = 2 * CORE_INSET + band + tile_height + strip
    height = math.ceil(height / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    if "--core" in sys.argv:
        print("%.3f %.3f %.3f %.3f" % (CORE_INSET, CORE_INSET, width - CORE_INSET, height - CORE_INSET))
    else:
        print("0 0 %.3f %.3f" % (width, height))


if __name__ == "__main__":
    main()
