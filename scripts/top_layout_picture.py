#!/usr/bin/env python3
"""Picture of the routed top from its GDS, M3 to M7 only."""
# Run as: $PYTHON_EXE scripts/top_layout_picture.py TOP.gds OUTPUT.png
# The M8 and M9 mesh covers the whole die, so only the signal layers are drawn.

import sys

import klayout.lay as lay

LAYERS = (30, 40, 50, 60, 70)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: top_layout_picture.py TOP.gds OUTPUT.png")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(sys.argv[1], True)
    view.max_hier()
    layers = view.begin_layers()
    shown = 0
    while not layers.at_end():
        props = layers.current()
        props.visible = props.source_layer in LAYERS
        shown += props.visible
        view.set_layer_properties(layers, props)
        layers.next()
    if shown == 0:
        sys.exit("picture: none of the layers M3 to M7 is in the GDS")
    view.zoom_fit()
    view.save_image(sys.argv[2], 1400, 560)
    print(f"picture: {shown} layers drawn, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
