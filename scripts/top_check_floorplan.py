#!/usr/bin/env python3
# Top floorplan check

import os
import re
import sys

import odb

TILES = 8
SRAMS = 5
MAX_CHANNEL_UM = 10.0
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ("M7", "M8", "M9")
SUPPLY_TOP = "M9"

failures = []
passes = []


def report(name, ok, detail):
    print("check: %-4s %-18s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
    (passes if ok else failures).append(name)


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def index_of(pattern, name):
    match = re.search(pattern, name.replace("\\", ""))
    return int(match.group(1)) if match else None


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -python -exit scripts/top_check_floorplan.py PLACED.odb [config.mk]")
        os._exit(2)
    db_path = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "flow/top/config.mk")
    config = settings(config_path)
    print("check: reading %s" % db_path, flush=True)
    if not os.path.isfile(db_path):
        raise FileNotFoundError("no database at %s" % db_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()
    layer_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    rank = {name: index for index, name in enumerate(layer_order)}

    # every instance placed
    insts = list(block.getInsts())
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report("placement", not unplaced, "%d instances, %d unplaced %s" % (len(insts), len(unplaced), unplaced[:3]))

    # find the macros
    tiles, srams, others = {}, {}, []
    for inst in insts:
        master = inst.getMaster()
        if not master.isBlock():
            continue
        t = index_of(r"^g_tile\[(\d+)\]\.u_tile$", inst.getName())
        k = index_of(r"g_sram\[(\d+)\]\.u_sram\.u_macro$", inst.getName())
        if master.getName() == "tau_tile" and t is not None:
            tiles[t] = inst
        elif master.getName() == "fakeram_256x128" and k is not None:
            srams[k] = inst
        else:
            others.append(inst.getName())
    report("macro count", sorted(tiles) == list(range(TILES)) and sorted(srams) == list(range(SRAMS)) and not others,
           "tiles %s, SRAMs %s, other macros %s" % (sorted(tiles), sorted(srams), others))
    if len(tiles) != TILES or len(srams) != SRAMS:
        report("macro geometry", False, "cannot be checked without every macro")
        return

    # tiles in one row, eta order, narrow channels
    boxes = [tiles[t].getBBox() for t in range(TILES)]
    orients = {tiles[t].getOrient() for t in range(TILES)}
    report("tile orientation", orients == {"R0"}, "orientations %s" % sorted(orients))
    rows = {box.yMin() for box in boxes}
    report("tile row", len(rows) == 1, "south edges at %s um" % sorted(um(y) for y in rows))
    channels = [um(boxes[t + 1].xMin() - boxes[t].xMax()) for t in range(TILES - 1)]
    report("tile order", all(channel > 0 for channel in channels), "tile 0 west, x rising with the tile index")
    report("tile channels", all(0 < channel <= MAX_CHANNEL_UM for channel in channels),
           "channels %s um, at most %.1f" % (", ".join("%.3f" % c for c in channels), MAX_CHANNEL_UM))
    fixed = all(tiles[t].getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for t in range(TILES))
    report("tile fixed", fixed, "every tile FIRM or LOCKED")

    # SRAMs upright on the south edge, in bit order under their tiles
    sram_boxes = [srams[k].getBBox() for k in range(SRAMS)]
    orients = {srams[k].getOrient() for k in range(SRAMS)}
    report("SRAM orientation", orients == {"R0"}, "orientations %s, R0 has the pin edge facing west" % sorted(orients))
    south = max(um(box.yMin() - core.yMin()) for box in sram_boxes)
    report("SRAM south edge", south <= 1.0, "at most %.3f um above the core's south edge" % south)
    report("SRAM below tiles", max(box.yMax() for box in sram_boxes) < boxes[0].yMin(), "every SRAM below the tile row")
    west, east = boxes[0].xMin(), boxes[-1].xMax()
    fifth = (east - west) / SRAMS
    placed = []
    for k, box in enumerate(sram_boxes):
        centre = (box.xMin() + box.xMax()) / 2
        placed.append(west + k * fifth <= centre <= west + (k + 1) * fifth)
    order = all(sram_boxes[k].xMax() < sram_boxes[k + 1].xMin() for k in range(SRAMS - 1))
    report("SRAM order", order and all(placed),
           "SRAM k centred under the k-th fifth of the tile row: %s" % ["ok" if ok else "off" for ok in placed])
    fixed = all(srams[k].getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for k in range(SRAMS))
    report("SRAM fixed", fixed, "every SRAM FIRM or LOCKED")

    # keep-outs: no row and no cell inside a macro's halo
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    halos = []
    for inst in list(tiles.values()) + list(srams.values()):
        box = inst.getBBox()
        halos.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    overlap = lambda a, b: a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    bad_rows = 0
    for row in block.getRows():
        box = row.getBBox()
        if any(overlap((box.xMin(), box.yMin(), box.xMax(), box.yMax()), halo) for halo in halos):
            bad_rows += 1
    report("row keep-out", bad_rows == 0 and halo_x > 0 and halo_y > 0,
           "%d rows inside a macro halo of %.2f x %.2f um" % (bad_rows, um(halo_x), um(halo_y)))
    intruders = []
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(overlap((box.xMin(), box.yMin(), box.xMax(), box.yMax()), halo) for halo in halos):
            intruders.append(inst.getName())
    report("cell keep-out", not intruders, "%d cells inside a macro halo %s" % (len(intruders), intruders[:3]))

    # pin sides
    def side_of(bterm):
        box = bterm.getBBox()
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        if box.yMax() >= die.yMax():
            return "north"
        if box.yMin() <= die.yMin():
            return "south"
        return "inside"

    def expected_side(name):
        if name.startswith("tower_") or name == "rst_n":
            return "west"
        if name.startswith("cand_"):
            return "east"
        chain = index_of(r"^scan_(?:in|out)\[(\d+)\]$", name)
        if chain is not None and chain < 15:
            return "south"
        return "north"

    chains = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    tile_chains = (chains - 17) // TILES
    wrong, high, above = [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() == "NONE":
            wrong.append(name + " unplaced")
            continue
        side = side_of(bterm)
        if side != expected_side(name):
            wrong.append("%s %s" % (name, side))
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if rank.get(box.getTechLayer().getName(), 99) > rank[SIGNAL_TOP]:
                    high.append(name)
        chain = index_of(r"^scan_(?:in|out)\[(\d+)\]$", name)
        if chain is not None and chain not in (15, 16):
            tile = chain // 2 if chain < 15 else (chain - 17) // tile_chains
            box = bterm.getBBox()
            centre = (box.xMin() + box.xMax()) / 2
            if not boxes[tile].xMin() <= centre <= boxes[tile].xMax():
                above.append("%s not over tile %d" % (name, tile))
    report("pin sides", not wrong, "towers and rst_n west, candidates east, band scan chains south, the rest (clk with axi_clk) north; wrong: %s" % wrong[:4])
    report("scan pins", not above, "each band or tile chain's pins under or over its tile; wrong: %s" % above[:4])

    # routing layers
    signal_top = config.get("MAX_ROUTING_LAYER")
    report("signal layers", signal_top == SIGNAL_TOP and not high,
           "MAX_ROUTING_LAYER %s, %d pins above %s" % (signal_top, len(high), SIGNAL_TOP))
    supply = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        layers.add(wire.getTechLayer().getName())
        supply[net_name] = layers
    mesh = all(set(SUPPLY_LAYERS) <= layers for layers in supply.values())
    over = [name for layers in supply.values() for name in layers if rank.get(name, 99) > rank[SUPPLY_TOP]]
    report("supply layers", mesh and not over,
           "VDD %s, VSS %s" % (sorted(supply["VDD"]), sorted(supply["VSS"])))
    pin_layers = set()
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if bterm is not None:
            for pin in bterm.getBPins():
                pin_layers |= {box.getTechLayer().getName() for box in pin.getBoxes()}
    report("supply pins", pin_layers == {SUPPLY_TOP}, "block supply pins on %s" % sorted(pin_layers))

    # utilization, for the record
    cell_area = sum(inst.getMaster().getArea() for inst in insts if not inst.getMaster().isBlock())
    macro_area = sum(inst.getMaster().getArea() for inst in insts if inst.getMaster().isBlock())
    core_area = core.dx() * core.dy()
    print("check: info utilization %.1f%% with macros, %.1f%% of the area left to cells" %
          (100.0 * (cell_area + macro_area) / core_area, 100.0 * cell_area / (core_area - macro_area)))


try:
    main()
except Exception as error:
    print("check: FAIL could not run: %s" % error)
    failures.append("run")
if failures:
    print("check: failed: %s" % ", ".join(failures))
print("%d passed, %d failed" % (len(passes), len(failures)), flush=True)
# OpenROAD's Python shell ignores sys.exit, so leave through os._exit
os._exit(1 if failures else 0)
