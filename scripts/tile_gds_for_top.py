"""Tile layout for the top's GDS merge

The top's merge reads the platform's standard cells, the tile's GDS and the top's DEF,
and KLayout joins two cells of one name by adding their shapes. The tile's GDS holds
its own copy of each standard cell, so all of them came out drawn twice, and seven vias
whose names the top's DEF also uses, one of them (VIA45_1_2_58_58) with a larger M4
pad at the top, which the merge then laid over every via stack of the tile's grid.
This copy leaves the standard cells empty, so that the merge takes them from the
platform alone, and gives the shared vias names of their own.

usage: tile_gds_for_top.py TILE_GDS TOP_DEF OUT_GDS PLATFORM_GDS...
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    tile_gds, top_def, out_gds, platform = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    standard = set()
    for path in platform:
        library = db.Layout()
        library.read(path)
        standard.update(cell.name for cell in library.each_cell())
    print(f"tile gds: {len(standard)} standard cells in {len(platform)} platform files")

    layout = db.Layout()
    layout.read(tile_gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tau_tile"]:
        sys.exit(f"tile gds: expected the one top cell tau_tile, found {tops}")

    with open(top_def) as handle:
        top_words = set(handle.read().split())
    print(f"tile gds: read {len(top_words)} words of {top_def}")

    emptied = 0
    shared = []
    kept = []
    for index in layout.cell("tau_tile").called_cells():
        cell = layout.cell(index)
        if cell.name in standard:
            cell.clear()
            emptied += 1
        elif cell.name.startswith("VIA_") and cell.name[4:] in top_words:
            shared.append(cell.name)
            cell.name = "tau_tile_" + cell.name
        else:
            kept.append(cell.name)
    layout.write(out_gds)
    print(f"tile gds: {emptied} standard cells emptied, {len(shared)} vias shared with the top renamed: {shared}")
    print(f"tile gds: {len(kept)} cells of the tile's own kept: {kept}")
    print(f"tile gds: wrote {out_gds}")


if __name__ == "__main__":
    main()
