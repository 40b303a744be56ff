"""Where the top's hold buffers sit: what each one drives and where its chain starts.

Run with OpenROAD's Python on a routed or globally routed database:

    openroad -no_splash -exit -python scripts/hold_sources.py DATABASE.odb

repair_timing names each hold buffer hold<N>. For each one, the loads of its output
other than further hold buffers are counted by kind (a register pin with the register's
array name, a macro pin, or logic), and for those that drive logic the chain is followed
back through hold buffers to its source (a port, a macro, a register or a logic cell).
This is an analysis for the run records; it judges nothing.
"""
import collections
import re
import sys

import odb

HOLD = re.compile(r"(^|[./])hold\d+$")
REGISTER = re.compile(r"^(SDF|DFF)")


def array(name):
    return re.sub(r"\\?\[.*$", "", name)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def source(inst):
    for _ in range(100):
        net = input_net(inst)
        if net is None:
            return "none"
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            ports = list(net.getBTerms())
            return "port " + re.sub(r"\[.*$", "", ports[0].getName()) if ports else "none"
        if HOLD.search(driver.getName()):
            inst = driver
            continue
        master = driver.getMaster()
        if master.isBlock():
            return "macro " + master.getName()
        if REGISTER.match(master.getName()):
            return "register " + array(driver.getName())
        return "logic " + master.getName().split("_")[0]
    return "chain longer than 100"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_sources.py DATABASE.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    loads = collections.Counter()
    sources = collections.Counter()
    total = 0
    for inst in block.getInsts():
        if not HOLD.search(inst.getName()):
            continue
        total += 1
        net = output_net(inst)
        if net is None:
            loads["unconnected"] += 1
            continue
        kinds = set()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            load = iterm.getInst()
            if HOLD.search(load.getName()):
                kinds.add("further hold buffer")
            elif REGISTER.match(load.getMaster().getName()):
                kinds.add("%s of %s" % (iterm.getMTerm().getName(), array(load.getName())))
            elif load.getMaster().isBlock():
                kinds.add("macro %s" % load.getMaster().getName())
            else:
                kinds.add("logic")
        for kind in kinds:
            loads[kind] += 1
        if "logic" in kinds:
            sources[source(inst)] += 1
    print("hold buffers: %d in %s" % (total, sys.argv[1]))
    print("what they drive (a buffer with loads of several kinds counts under each):")
    for kind, count in loads.most_common():
        print("%6d  %s" % (count, kind))
    print("sources of those that drive logic:")
    for kind, count in sources.most_common():
        print("%6d  %s" % (count, kind))


main()
