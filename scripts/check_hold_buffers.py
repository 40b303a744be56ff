#!/usr/bin/env python3
# Hold buffers of the top after the clock tree

import argparse
import collections
import os
import re

import odb

# repair_timing names each hold buffer hold<N>, and the tree builder clkbuf_*
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
TREE_NAME = re.compile(r"(^|[./])clkbuf_")

failures = []
report_path = None


def verdict(name, ok, detail):
    print("hold: %-4s %-12s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
    if not ok:
        failures.append(name)


# name the load that a chain of hold buffers ends on
def load_kind(inst):
    seen = set()
    todo = [inst]
    kinds = set()
    while todo:
        current = todo.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getBTerms():
                kinds.add("output port")
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                other = load.getInst()
                name = other.getName().replace("\\", "")
                master = other.getMaster().getName()
                if HOLD_NAME.search(name):
                    todo.append(other)
                elif master == "fakeram_256x128":
                    kinds.add("SRAM input")
                elif master == "tau_tile":
                    kinds.add("tile input")
                elif re.match(r"^(SDF|DFF)", master):
                    kinds.add("register")
                else:
                    kinds.add("other cell")
    return "+".join(sorted(kinds)) or "no load"


def survey(path):
    print("hold: reading %s" % path, flush=True)
    if not os.path.isfile(path):
        raise FileNotFoundError("no database at %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    holds = []
    tree = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cells += 1
        name = inst.getName().replace("\\", "")
        if HOLD_NAME.search(name):
            holds.append(inst)
        elif TREE_NAME.search(name):
            tree += 1
    masters = collections.Counter(inst.getMaster().getName() for inst in holds)
    kinds = collections.Counter(load_kind(inst) for inst in holds)
    result = {"design": block.getName(), "cells": cells, "tree": tree, "holds": len(holds),
              "masters": masters, "kinds": kinds}
    db.destroy(db)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", help="4_cts.odb and later stages, in flow order")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global report_path
    report_path = args.report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    stages = [(os.path.basename(path), survey(path)) for path in args.databases]

    # table by stage
    table = ["%-18s %8s %10s %8s  %s" % ("stage", "cells", "tree bufs", "hold", "ends on")]
    for stage, result in stages:
        ends = ", ".join("%s %d" % item for item in sorted(result["kinds"].items())) or "-"
        table.append("%-18s %8d %10d %8d  %s" % (stage, result["cells"], result["tree"], result["holds"], ends))
    for line in table:
        print("hold: " + line)
    for stage, result in stages:
        if result["masters"]:
            print("hold: %s masters %s" % (stage, dict(result["masters"])))

    # judge
    for stage, result in stages:
        verdict(stage, result["tree"] > 0 and result["holds"] <= args.limit,
                "%d hold buffers, limit %d, %s" % (result["holds"], args.limit,
                "clock tree present" if result["tree"] else "no clock tree buffer (clkbuf_*), not a database after the tree"))

    with open(args.report, "w") as report:
        report.write("Hold buffers after the clock tree\n\n")
        report.write("databases: %s\nlimit %d hold buffers\n\n" % (" ".join(args.databases), args.limit))
        report.write("\n".join(table) + "\n")


try:
    main()
except Exception as error:
    print("hold: FAIL could not run: %s" % error, flush=True)
    failures.append("run")
    if report_path:
        with open(report_path, "w") as report:
            report.write("Hold buffers\n\ncould not run: %s\n" % error)
if report_path:
    with open(report_path, "a") as report:
        report.write("result: %s\n" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
print("hold: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"), flush=True)
# OpenROAD's Python shell ignores sys.exit
os._exit(1 if failures else 0)
