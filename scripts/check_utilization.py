#!/usr/bin/env python3
# Tile utilization, placed and routed

import argparse
import os
import sys

import odb

failures = []
report_path = None


def verdict(name, ok, detail):
    print("utilization: %-4s %-14s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
    if not ok:
        failures.append(name)


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER")


def measure(path):
    print("utilization: reading %s" % path, flush=True)
    if not os.path.isfile(path):
        raise FileNotFoundError("no database at %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    figures = {"cells": 0, "taps": 0, "fill": 0, "macros": 0, "area": 0.0, "tap_area": 0.0, "wired": 0, "signal": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            figures["macros"] += 1
            continue
        if is_fill(master):
            figures["fill"] += 1
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        figures["area"] += area
        figures["cells"] += 1
        if master.getType() == "CORE_WELLTAP":
            figures["taps"] += 1
            figures["tap_area"] += area

    # count signal nets that carry routing
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        figures["signal"] += 1
        if net.getWire() is not None:
            figures["wired"] += 1
    figures["core"] = core.dx() * core.dy() / dbu / dbu
    figures["core_size"] = "%.3f x %.3f" % (core.dx() / dbu, core.dy() / dbu)
    figures["utilization"] = 100.0 * figures["area"] / figures["core"]
    db.destroy(db)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global report_path
    report_path = args.report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    placed = measure(args.placed)
    routed = measure(args.routed)

    # side by side
    rows = [
        ("core (um)", placed["core_size"], routed["core_size"]),
        ("core area (um2)", "%.1f" % placed["core"], "%.1f" % routed["core"]),
        ("cells with taps", "%d" % placed["cells"], "%d" % routed["cells"]),
        ("tap cells", "%d" % placed["taps"], "%d" % routed["taps"]),
        ("fill cells, left out", "%d" % placed["fill"], "%d" % routed["fill"]),
        ("cell area (um2)", "%.1f" % placed["area"], "%.1f" % routed["area"]),
        ("utilization (%)", "%.2f" % placed["utilization"], "%.2f" % routed["utilization"]),
        ("routed signal nets", "%d of %d" % (placed["wired"], placed["signal"]),
         "%d of %d" % (routed["wired"], routed["signal"])),
    ]
    table = ["%-22s %18s %18s" % ("", "placed", "routed")]
    table += ["%-22s %18s %18s" % row for row in rows]
    for line in table:
        print("utilization: " + line)

    # judge
    low, high = args.target - args.tolerance, args.target + args.tolerance
    verdict("placed", low <= placed["utilization"] <= high,
            "%.2f%% of the core, target %.1f +- %.1f" % (placed["utilization"], args.target, args.tolerance))
    verdict("same core", placed["core_size"] == routed["core_size"],
            "placed %s um, routed %s um" % (placed["core_size"], routed["core_size"]))
    # A routed database has wiring on nearly every signal net.
    verdict("routed", routed["wired"] >= 0.99 * routed["signal"] > 0,
            "%d of %d signal nets carry wiring in %s" % (routed["wired"], routed["signal"], args.routed))
    verdict("cells", placed["cells"] > 0 and routed["cells"] > 0, "both databases hold standard cells")
    growth = routed["utilization"] - placed["utilization"]
    print("utilization: routed reads %+.2f points against placed" % growth)

    with open(args.report, "w") as report:
        report.write("Tile utilization, cells and taps over the core, fill cells left out\n\n")
        report.write("placed: %s\nrouted: %s\n\n" % (args.placed, args.routed))
        report.write("\n".join(table) + "\n\n")
        report.write("placed target %.1f +- %.1f%%, routed %+.2f points\n" % (args.target, args.tolerance, growth))



try:
    main()
except Exception as error:
    print("utilization: FAIL could not run: %s" % error, flush=True)
    failures.append("run")
    if report_path:
        with open(report_path, "w") as report:
            report.write("Tile utilization\n\ncould not run: %s\n" % error)
if report_path:
    with open(report_path, "a") as report:
        report.write("result: %s\n" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
print("utilization: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"), flush=True)
# OpenROAD's Python shell ignores sys.exit
os._exit(1 if failures else 0)
