#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import os

import odb

failures = []
report_path = None


def verdict(name, ok, detail):
    print("slvt: %-4s %-20s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
    if not ok:
        failures.append(name)


# Taps, fill and decaps carry no logic, so they are left out of the share.
def physical_only(master):
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return True
    return master.getName().startswith(("FILLER", "TAPCELL", "DECAP"))


def flavor(name):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if name.endswith(suffix):
            return label
    return None


def count(path):
    print("slvt: reading %s" % path, flush=True)
    if not os.path.isfile(path):
        raise FileNotFoundError("no database at %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    figures = collections.Counter()
    unknown = []
    macros = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
            continue
        if physical_only(master):
            figures["left out"] += 1
            continue
        label = flavor(master.getName())
        if label is None:
            unknown.append(master.getName())
            continue
        figures[label] += 1
        figures["cells"] += 1
    if unknown:
        raise ValueError("cells of no known flavor: %s" % sorted(set(unknown))[:4])
    if figures["cells"] == 0:
        raise ValueError("no standard cells in %s" % path)
    name = block.getName()
    db.destroy(db)
    return name, figures, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global report_path
    report_path = args.report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    levels = {}
    for path in args.databases:
        name, figures, macros = count(path)
        levels[name] = (figures, macros)

    # whole macro, each tile copy counted
    if "tau_top" in levels and "tau_tile" in levels:
        top, macros = levels["tau_top"]
        tile = levels["tau_tile"][0]
        copies = macros["tau_tile"]
        whole = collections.Counter(top)
        for key, value in tile.items():
            whole[key] += copies * value
        levels["tau_top with %d tiles" % copies] = (whole, collections.Counter())

    # table and verdicts
    table = ["%-22s %8s %8s %8s %8s %8s %8s" % ("level", "cells", "SLVT", "LVT", "RVT", "left out", "share")]
    for name, (figures, macros) in levels.items():
        share = 100.0 * figures["SLVT"] / figures["cells"]
        table.append("%-22s %8d %8d %8d %8d %8d %7.2f%%" % (
            name, figures["cells"], figures["SLVT"], figures["LVT"], figures["RVT"], figures["left out"], share))
    for line in table:
        print("slvt: " + line)
    for name, (figures, macros) in levels.items():
        share = 100.0 * figures["SLVT"] / figures["cells"]
        verdict(name, share <= args.limit, "%.2f%% SLVT, limit %.1f%%" % (share, args.limit))

    with open(args.report, "w") as report:
        report.write("SLVT share of standard cells (taps, fill and decaps left out, macros not counted)\n\n")
        report.write("databases: %s\n\n" % " ".join(args.databases))
        report.write("\n".join(table) + "\n\nlimit %.1f%%\n" % args.limit)


try:
    main()
except Exception as error:
    print("slvt: FAIL could not run: %s" % error, flush=True)
    failures.append("run")
    if report_path:
        with open(report_path, "w") as report:
            report.write("SLVT share\n\ncould not run: %s\n" % error)
if report_path:
    with open(report_path, "a") as report:
        report.write("result: %s\n" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
print("slvt: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"), flush=True)
# OpenROAD's Python shell ignores sys.exit
os._exit(1 if failures else 0)
