#!/usr/bin/env python3
"""Power of the top's macros against the levels' own sign-off runs."""

import argparse
import json
import sys
import tomllib

TILES = 8
SRAMS = 5
SRAM_CELL = "fakeram_256x128"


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
        if fields[cell] == SRAM_CELL:
            found.append(float(fields[total]) * 1e3)
    if len(found) != SRAMS:
        sys.exit(f"power-levels: {path} lists {len(found)} SRAMs, expected {SRAMS}")
    print(f"power-levels: {len(found)} SRAMs draw {sum(found):.3f} mW by their Liberty in {path}")
    return sum(found)


# allowance that sign-off adds to each SRAM's Liberty power
def sram_allowance_mw(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power-levels: cannot read {path}: {error}")
    value = limits.get("power", {}).get("macro_mw", {}).get(SRAM_CELL, 0.0)
    if not isinstance(value, (int, float)) or value < 0:
        sys.exit(f"power-levels: {path} gives {SRAM_CELL} an allowance of {value!r}")
    print(f"power-levels: {SRAM_CELL} allowance {value:.3f} mW in {path}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_report")
    parser.add_argument("top_report")
    parser.add_argument("top_instances")
    parser.add_argument("top_limits")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    # compare the top's macro load with eight tiles at their own run's power and five
    # SRAMs at their Liberty power plus the allowance that sign-off adds to each
    tile_mw = figure(args.tile_report, "power_mw")
    macro_mw = figure(args.top_report, "macro_power_mw")
    sram_mw = sram_liberty_mw(args.top_instances)
    allowance_mw = sram_allowance_mw(args.top_limits)
    print(f"power-levels: each SRAM draws {(sram_mw + SRAMS * allowance_mw) / SRAMS:.3f} mW on average")
    expected = TILES * tile_mw + sram_mw + SRAMS * allowance_mw
    gap = abs(macro_mw - expected) / expected * 100.0
    print(f"power-levels: top macro load {macro_mw:.3f} mW, eight tiles and five SRAMs {expected:.3f} mW, "
          f"difference {gap:.2f}% (at most {args.tolerance_pct:g}%)")
    if gap > args.tolerance_pct:
        print("power-levels: FAIL")
        sys.exit(1)
    print("power-levels: PASS")


main()
