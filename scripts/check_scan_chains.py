#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re

import odb

TILE_CHAINS = 20
TOP_CLOCKS = {"clk": range(0, 16), "axi_clk": range(16, 17)}
FIRST_TILE_CHAIN = 17
SYNC_FIRST_STAGE = re.compile(r"reset_sync.*stage1_q")

failures = []
report_path = None


def verdict(name, ok, detail):
    print("scan: %-4s %-18s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# cells that pass a chain or a clock on unchanged or inverted
def repeater_input(inst):
    if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", inst.getMaster().getName()):
        return inst.findITerm("A")
    return None


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm, None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return None, iterm
    return None, None


clock_roots = {}


# follow a clock pin back through buffers, inverters and clock gates to its port
def clock_root(net):
    path = []
    root = ""
    for depth in range(64):
        if net is None:
            break
        key = net.getName()
        if key in clock_roots:
            root = clock_roots[key]
            break
        path.append(key)
        bterm, iterm = driver(net)
        if bterm is not None:
            root = bterm.getName()
            break
        if iterm is None:
            break
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        source = repeater_input(inst)
        if source is None:
            root = "?" + inst.getMaster().getName()
            break
        net = source.getNet()
    for key in path:
        clock_roots[key] = root
    return root


# walk a chain backward from its scan_out port to the scan_in port that feeds it
def trace(block, chain):
    port = block.findBTerm("scan_out[%d]" % chain)
    if port is None:
        return {"error": "no port scan_out[%d]" % chain}
    net = port.getNet()
    flops, repeaters, tiles, seen = [], 0, [], set()
    for step in range(100000):
        if net is None:
            return {"error": "open net after %d flops" % len(flops), "flops": flops}
        bterm, iterm = driver(net)
        if bterm is not None:
            flops.reverse()
            tiles.reverse()
            return {"start": bterm.getName(), "flops": flops, "repeaters": repeaters, "tiles": tiles}
        if iterm is None:
            return {"error": "net %s has no driver" % net.getName(), "flops": flops}
        inst = iterm.getInst()
        if inst.getName() in seen:
            return {"error": "loop at %s" % plain(inst.getName()), "flops": flops}
        seen.add(inst.getName())
        master = inst.getMaster()
        if is_scan_flop(inst):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
            continue
        if master.isBlock():
            match = re.match(r"^scan_out\[(\d+)\]$", iterm.getMTerm().getName())
            if match is None:
                return {"error": "reaches %s pin %s" % (plain(inst.getName()), iterm.getMTerm().getName()),
                        "flops": flops}
            tiles.append((plain(inst.getName()), int(match.group(1))))
            net = inst.findITerm("scan_in[%s]" % match.group(1)).getNet()
            continue
        source = repeater_input(inst)
        if source is None:
            return {"error": "driven by %s %s" % (master.getName(), plain(inst.getName())), "flops": flops}
        repeaters += 1
        net = source.getNet()
    return {"error": "no scan_in within 100000 steps", "flops": flops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global report_path
    report_path = args.report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    print("scan: reading %s" % args.database, flush=True)
    if not os.path.isfile(args.database):
        raise FileNotFoundError("no database at %s" % args.database)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    design = block.getName()

    # expected chains and their clocks
    tiles = {}
    for inst in block.getInsts():
        match = re.match(r"^g_tile\[(\d+)\]\.u_tile$", plain(inst.getName()))
        if match and inst.getMaster().isBlock():
            tiles[int(match.group(1))] = plain(inst.getName())
    expected = {}
    if design == "tau_tile":
        expected = {chain: ("clk", None) for chain in range(TILE_CHAINS)}
    elif design == "tau_top":
        for clock, chains in TOP_CLOCKS.items():
            expected.update({chain: (clock, None) for chain in chains})
        for tile in range(len(tiles)):
            for pin in range(TILE_CHAINS):
                expected[FIRST_TILE_CHAIN + TILE_CHAINS * tile + pin] = (None, (tiles[tile], pin))
    else:
        raise ValueError("no chain plan for design %s" % design)
    ports = sorted(int(re.match(r"scan_in\[(\d+)\]", b.getName()).group(1))
                   for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName()))
    verdict("chain count", ports == sorted(expected),
            "%d scan_in ports, %d chains planned for %s (%d tiles)" % (len(ports), len(expected), design, len(tiles)))
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    print("scan: %s holds %d scan flops and %d chains" % (design, len(scan_flops), len(expected)), flush=True)

    # trace every chain
    table = ["%5s %-8s %6s %5s  %-10s %s" % ("chain", "clock", "flops", "reps", "status", "first .. last")]
    on_chain = {}
    problems = []
    longest = 0
    for chain in sorted(expected):
        clock, through = expected[chain]
        result = trace(block, chain)
        flops = result.get("flops", [])
        longest = max(longest, len(flops))
        status = []
        if "error" in result:
            status.append("broken: " + result["error"])
        elif result["start"] != "scan_in[%d]" % chain:
            status.append("starts at %s" % result["start"])
        roots = sorted({clock_root(flop.findITerm("CLK").getNet()) for flop in flops})
        if through is None:
            if len(flops) == 0 and "error" not in result:
                status.append("holds no flop")
            if len(flops) > args.limit:
                status.append("%d flops, over %d" % (len(flops), args.limit))
            if len(roots) > 1:
                status.append("mixes clocks %s" % roots)
            elif roots and roots[0] != clock:
                status.append("clocked by %s, not %s" % (roots[0] or "no port", clock))
            if flops and SYNC_FIRST_STAGE.search(plain(flops[-1].getName())):
                status.append("ends on %s" % plain(flops[-1].getName()))
            if result.get("tiles"):
                status.append("passes through %s" % result["tiles"])
        elif "error" not in result:
            if result["tiles"] != [through]:
                status.append("reaches %s, not %s" % (result["tiles"] or "no tile", through))
            if flops:
                status.append("holds %d top flops" % len(flops))
        for flop in flops:
            if flop.getName() in on_chain:
                status.append("shares %s with chain %d" % (plain(flop.getName()), on_chain[flop.getName()]))
            on_chain[flop.getName()] = chain
        label = ", ".join(status) if status else "ok"
        if status:
            problems.append("chain %d: %s" % (chain, label))
        if through is not None:
            ends = "%s scan_in[%d] to scan_out[%d]" % (through[0], through[1], through[1])
            shown = "tile"
        else:
            ends = "%s .. %s" % (plain(flops[0].getName()), plain(flops[-1].getName())) if flops else "-"
            if "error" in result and flops:
                ends = "%d flops traced back from scan_out[%d]" % (len(flops), chain)
            shown = "/".join(roots) if roots else clock
        table.append("%5d %-8s %6d %5d  %-10s %s" % (
            chain, shown, len(flops), result.get("repeaters", 0), "ok" if not status else "FAIL", ends))
    for line in table:
        print("scan: " + line)
    for line in problems[:40]:
        print("scan: " + line)

    # every scan flop on a chain
    stray = [plain(inst.getName()) for inst in scan_flops if inst.getName() not in on_chain]
    verdict("chains", not problems, "%d of %d chains traced clean, longest %d flops, limit %d" %
            (len(expected) - len(problems), len(expected), longest, args.limit))
    verdict("flops on chains", scan_flops and not stray,
            "%d of %d scan flops on a chain %s" % (len(on_chain), len(scan_flops), stray[:3]))

    with open(args.report, "w") as report:
        report.write("Scan chains of %s\n\ndatabase: %s\nlimit %d flops a chain\n\n" % (design, args.database, args.limit))
        report.write("\n".join(table) + "\n\n")
        for line in problems:
            report.write(line + "\n")
        report.write("%d scan flops on no chain\n" % len(stray))


try:
    main()
except Exception as error:
    print("scan: FAIL could not run: %s" % error, flush=True)
    failures.append("run")
    if report_path:
        with open(report_path, "w") as report:
            report.write("Scan chains\n\ncould not run: %s\n" % error)
if report_path:
    with open(report_path, "a") as report:
        report.write("result: %s\n" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
print("scan: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"), flush=True)
# OpenROAD's Python shell ignores sys.exit
os._exit(1 if failures else 0)
