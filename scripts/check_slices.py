#!/usr/bin/env python3
# Slice containment of window and lane registers

import argparse
import os
import re

import odb

failures = []
report_path = None


def verdict(name, ok, detail):
    print("slices: %-4s %-16s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
    if not ok:
        failures.append(name)


def setting(path, name):
    for line in open(path):
        match = re.match(r"\s*export\s+%s\s*[:?]?=\s*(\S+)" % name, line)
        if match:
            return match.group(1)
    raise ValueError("%s sets no %s" % (path, name))


def is_register(master):
    return re.match(r"^(SDF|DFF|DHL|DLL)", master.getName()) is not None


# Decode a window register name as the slice script does: synthesis flattens the
# storage with row 0, column 0 in the highest word.
def window_column(tail):
    index = [int(number) for number in re.findall(r"\d+", tail)]
    if len(index) == 3:
        return index[1]
    if len(index) == 1:
        word = index[0] // 10
        return 15 - word % 16
    raise ValueError("cannot read the column of window register %s" % tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", required=True, help="flow file that sets TILE_WINDOW_FRACTION")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global report_path
    report_path = args.report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    fraction = float(setting(args.settings, "TILE_WINDOW_FRACTION"))
    print("slices: reading %s, window fraction %.3f from %s" % (args.database, fraction, args.settings), flush=True)
    if not os.path.isfile(args.database):
        raise FileNotFoundError("no database at %s" % args.database)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    window_top = core.yMin() + int(fraction * core.dy())

    # sort the registers into slices
    window = {}
    lane = {}
    unsliced = {}
    for inst in block.getInsts():
        if not is_register(inst.getMaster()):
            continue
        name = inst.getName().replace("\\", "")
        match = re.match(r"^u_window[./]window(?:_q)?(\[.*)$", name)
        if match:
            window.setdefault(window_column(match.group(1)), []).append(inst)
            continue
        match = re.match(r"^g_lane\[(\d+)\]\.u_lane/(.*)$", name)
        if match:
            number = int(match.group(1))
            if re.match(r"stage\d+_\w+?_q", match.group(2)):
                lane.setdefault(number, []).append(inst)
            else:
                unsliced.setdefault(number, []).append(inst)
    if len(window) != 16:
        raise ValueError("found %d window columns, not 16" % len(window))
    if not lane:
        raise ValueError("no lane pipeline registers (g_lane[l].u_lane/stage<N>_*_q)")

    # slice boxes, rounded as the slice script rounds them
    boxes = {}
    width = core.dx() / 16.0
    for column in range(16):
        boxes["window column %d" % column] = (
            int(core.xMin() + column * width), core.yMin(), int(core.xMin() + (column + 1) * width), window_top)
    numbers = sorted(lane)
    stripe = core.dx() / float(len(numbers))
    for number in numbers:
        boxes["lane %d" % number] = (
            int(core.xMin() + number * stripe), window_top, int(core.xMin() + (number + 1) * stripe), core.yMax())
    if numbers != list(range(len(numbers))):
        raise ValueError("lane numbers %s are not 0 to %d" % (numbers, len(numbers) - 1))

    # hold every register against its slice
    members = {"window column %d" % column: insts for column, insts in window.items()}
    members.update({"lane %d" % number: insts for number, insts in lane.items()})
    table = ["%-16s %9s %9s %22s %22s" % ("slice", "registers", "outside", "x (um)", "y (um)")]
    outside_all = []
    for label, box in boxes.items():
        outside = []
        for inst in members[label]:
            bbox = inst.getBBox()
            if not inst.isPlaced():
                outside.append(inst.getName().replace("\\", "") + " (unplaced)")
            elif bbox.xMin() < box[0] or bbox.xMax() > box[2] or bbox.yMin() < box[1] or bbox.yMax() > box[3]:
                outside.append("%s at (%.3f, %.3f) um" % (inst.getName().replace("\\", ""), bbox.xMin() / dbu, bbox.yMin() / dbu))
        outside_all += outside
        table.append("%-16s %9d %9d %10.3f-%-11.3f %10.3f-%-11.3f" % (
            label, len(members[label]), len(outside), box[0] / dbu, box[2] / dbu, box[1] / dbu, box[3] / dbu))
    for line in table:
        print("slices: " + line)
    for name in outside_all[:20]:
        print("slices: outside %s" % name)

    # lane registers that the slice script leaves to the placer
    loose = []
    for number, insts in sorted(unsliced.items()):
        box = boxes.get("lane %d" % number)
        inside = sum(1 for inst in insts if box and box[0] <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box[2]
                     and box[1] <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box[3])
        loose.append("lane %d: %d registers outside the stage pattern, %d of them inside the stripe" %
                     (number, len(insts), inside))
    for line in loose:
        print("slices: info " + line)

    window_count = sum(len(insts) for insts in window.values())
    lane_count = sum(len(insts) for insts in lane.values())
    verdict("window", window_count > 0 and not [n for n in outside_all if n.startswith("u_window")],
            "%d registers in 16 column slices" % window_count)
    verdict("lanes", lane_count > 0 and not [n for n in outside_all if n.startswith("g_lane")],
            "%d pipeline registers in %d lane stripes" % (lane_count, len(numbers)))
    verdict("contained", not outside_all, "%d registers outside their slice" % len(outside_all))

    with open(args.report, "w") as report:
        report.write("Slice containment of window and lane pipeline registers\n\n")
        report.write("database: %s\nwindow fraction %.3f, window top at %.3f um\n\n" %
                     (args.database, fraction, window_top / dbu))
        report.write("\n".join(table) + "\n\n")
        for name in outside_all:
            report.write("outside: %s\n" % name)
        for line in loose:
            report.write("not sliced: %s\n" % line)


try:
    main()
except Exception as error:
    print("slices: FAIL could not run: %s" % error, flush=True)
    failures.append("run")
    if report_path:
        with open(report_path, "w") as report:
            report.write("Slice containment\n\ncould not run: %s\n" % error)
if report_path:
    with open(report_path, "a") as report:
        report.write("result: %s\n" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
print("slices: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"), flush=True)
# OpenROAD's Python shell ignores sys.exit
os._exit(1 if failures else 0)
