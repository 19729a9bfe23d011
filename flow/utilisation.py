#!/usr/bin/env python3
"""Utilisation check of a synthesised krump_top (krump-l1t architecture, Device budget).

Reads the cell counts of Yosys 'stat' and compares them with the LFE5U-85F and with the
customer's estimates. Fails when a resource exceeds the device, when the image does not
use exactly three PLLs, or when the statistics are missing.
"""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

DEVICE = {"LUT4": 83640, "EBR": 208, "MULT18X18D": 156, "PLL": 4}
ESTIMATES = {
    "shipping": {"LUT4": 49000, "EBR": 110, "MULT18X18D": 72, "PLL": 3},
    "upgrade": {"LUT4": 55400, "EBR": 126, "MULT18X18D": 108, "PLL": 3},
}
PLLS = 3
# LUT4 equivalents per cell, as nextpnr counts them
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def cell_counts(text: str) -> dict[str, int]:
    """Cell type counts of the top module's statistics."""
    counts: dict[str, int] = {}
    for match in re.finditer(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", text, re.MULTILINE):
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    return counts


def main() -> int:
    """Print the table and fail on an over-full device."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", type=Path)
    parser.add_argument("--image", choices=ESTIMATES, default="shipping")
    args = parser.parse_args()

    if not args.stat.is_file():
        print(f"utilisation.py: {args.stat} missing", file=sys.stderr)
        return 1
    counts = cell_counts(args.stat.read_text())
    if not counts:
        print(f"utilisation.py: no cell counts in {args.stat}", file=sys.stderr)
        return 1
    used = {
        "LUT4": sum(weight * counts.get(kind, 0) for kind, weight in LUT_WEIGHT.items()),
        "EBR": counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0),
        "MULT18X18D": counts.get("MULT18X18D", 0),
        "PLL": counts.get("EHXPLLL", 0),
    }
    failures = []
    print(f"utilisation.py: {args.image} image after synthesis")
    print("| resource | used | device | % | customer estimate |")
    print("|---|---|---|---|---|")
    for kind, count in used.items():
        print(f"| {kind} | {count} | {DEVICE[kind]} | {100.0 * count / DEVICE[kind]:.0f} | "
              f"{ESTIMATES[args.image][kind]} |")
        if count > DEVICE[kind]:
            failures.append(f"{kind} {count} exceeds the device's {DEVICE[kind]}")
    if used["PLL"] != PLLS:
        failures.append(f"{used['PLL']} PLLs, the clock plan has {PLLS}")
    for failure in failures:
        print(f"utilisation.py: FAIL {failure}")
    print(f"utilisation.py: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
