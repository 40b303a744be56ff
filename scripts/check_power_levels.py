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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_report")
    parser.add_argument("top_report")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    # compare the top's macro load with eight tiles and five SRAMs
    tile_mw = figure(args.tile_report, "power_mw")
    macro_mw = figure(args.top_report, "macro_power_mw")
    expected = TILES * tile_mw + SRAMS * SRAM_MW
    gap = abs(macro_mw - expected) / expected * 100.0
    print(f"power-levels: top macro load {macro_mw:.3f} mW, eight tiles and five SRAMs {expected:.3f} mW, "
          f"difference {gap:.2f}% (at most {args.tolerance_pct:g}%)")
    if gap > args.tolerance_pct:
        print("power-levels: FAIL")
        sys.exit(1)
    print("power-levels: PASS")


main()
