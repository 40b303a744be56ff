#!/usr/bin/env python3
"""How far hold moves between two timings of the top, by endpoint kind.

An analysis for the run records; it judges nothing. Each input is a report of
scripts/hold_endpoints.tcl (report_checks -format end, one line an endpoint):

    hold_moves.py moves EARLIER.min.txt LATER.min.txt [LOW HIGH]
        the later slack less the earlier for each endpoint in both reports whose
        earlier slack lies between LOW and HIGH (ps), by kind: count, 1st
        percentile, median, worst
    hold_moves.py shortfall REPORT.min.txt MARGIN...
        for each margin, the endpoints below it and the sum of margin less slack

A line that names an endpoint but cannot be read stops the script.
"""
import collections
import re
import sys

LINE = re.compile(r"^(\S+)\s+(?:\((\S+)\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$")


def load(path):
    slacks = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            slacks.setdefault(match.group(1), float(match.group(5)))
        elif re.match(r"^\S+/\S+\s", line) and "(" in line:
            sys.exit("hold_moves: cannot read %r in %s" % (line.strip(), path))
    if not slacks:
        sys.exit("hold_moves: no endpoint in %s" % path)
    return slacks


def kind(endpoint):
    if "/" not in endpoint:
        return "port"
    if "u_macro" in endpoint:
        return "SRAM input"
    if "u_tile" in endpoint:
        return "tile input"
    pin = endpoint.rsplit("/", 1)[1]
    return {"SI": "scan SI", "D": "data D", "SE": "scan SE"}.get(pin, "other " + pin)


def moves(earlier, later, low, high):
    by_kind = collections.defaultdict(list)
    for endpoint, slack in earlier.items():
        if endpoint in later and low <= slack <= high:
            by_kind[kind(endpoint)].append(later[endpoint] - slack)
    for name, values in sorted(by_kind.items()):
        values.sort()
        count = len(values)
        print("%-12s %6d  1st pct. %7.2f  median %7.2f  worst %7.2f" % (
            name, count, values[min(count - 1, count // 100)], values[count // 2], values[0]))


def shortfall(slacks, margins):
    for margin in margins:
        below = [margin - s for s in slacks.values() if s < margin]
        by_kind = collections.Counter(kind(e) for e, s in slacks.items() if s < margin)
        print("margin %5.1f ps: %5d endpoints, %8.0f ps; %s" % (
            margin, len(below), sum(below), ", ".join("%s %d" % kv for kv in sorted(by_kind.items()))))


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "moves":
        low, high = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else (-1e9, 1e9)
        moves(load(sys.argv[2]), load(sys.argv[3]), low, high)
    elif len(sys.argv) >= 4 and sys.argv[1] == "shortfall":
        shortfall(load(sys.argv[2]), [float(m) for m in sys.argv[3:]])
    else:
        sys.exit(__doc__)


main()
