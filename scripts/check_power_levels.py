#!/usr/bin/env python3
"""Power of the top's macros against the levels' own sign-off runs."""

import argparse
import json
import sys

TILES = 8
SRAMS = 5
SRAM_MW = 6.0


def figure(path, name):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power-levels: cannot read {path}: {error}")
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"power-levels: {path} has no figure {name}")
    print(f"power-levels: {name} = {value:.3f} in {path}")
    return float(value)


# power of the SRAM instances from their Liberty, out of the top's instance table
def sram_liberty_mw(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"power-levels: cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if "cell" not in header or "total_w" not in header:
        sys.exit(f"power-levels: {path} has no cell and total_w columns")
    cell, total = header.index("cell"), header.index("total_w")
    found = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"power-levels: {path}: cannot read the line '{line}'")
        if fields[cell] == "fakeram_256x128":
            found.append(float(fields[total]) * 1e3)
    if len(found) != SRAMS:
        sys.exit(f"power-levels: {path} lists {len(found)} SRAMs, expected {SRAMS}")
    print(f"power-levels: {len(found)} SRAMs draw {sum(found):.3f} mW by their Liberty in {path}")
    return sum(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_report")
    parser.add_argument("top_report")
    parser.add_argument("top_instances")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    # compare the top's macro load with eight tiles at their own run's power and five
    # SRAMs at their Liberty power plus the allowance that sign-off adds to each
    tile_mw = figure(args.tile_report, "power_mw")
    macro_mw = figure(args.top_report, "macro_power_mw")
    expected = TILES * tile_mw + sram_liberty_mw(args.top_instances) + SRAMS * SRAM_MW
    gap = abs(macro_mw - expected) / expected * 100.0
    print(f"power-levels: top macro load {macro_mw:.3f} mW, eight tiles and five SRAMs {expected:.3f} mW, "
          f"difference {gap:.2f}% (at most {args.tolerance_pct:g}%)")
    if gap > args.tolerance_pct:
        print("power-levels: FAIL")
        sys.exit(1)
    print("power-levels: PASS")


main()
