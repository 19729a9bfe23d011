#!/usr/bin/env python3
"""Resources per unit of a synthesised krump_top."""

from __future__ import annotations

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
EBR_TYPES = ("DP16KD", "PDPW16KD")

# unit type: (instance pattern, count, customer LUTs, RAMs, multipliers each)
UNITS = [
    ("link receivers", r"^receiver\[\d\]\.|^input_lane\[|^timing_receiver\.|^timing_gearbox|^timing_delay",
     8, 900, 0, 0),
    ("segment windows", r"^window\[\d\]\.", 8, 1000, 2, 0),
    ("Hough finders", r"^engine\[\d\]\.finder\.", 4, 3300, 4, 0),
    ("schedulers and input builders", r"^engine\[\d\]\.(scheduler|builder)\.", 4, 1200, 4, 0),
    ("fitter engines", r"^engine\[\d\]\.fitter\.", 4, 2200, 6, 18),
    ("classifier engines", r"^engine\[\d\]\.classify\.", 4, 1600, 4, 9),
    ("hand-offs", r"^engine\[\d\]\.(to_fit|from_fit)\.", 4, 0, 0, 0),
    ("decision and output link", r"^decide\.|^sender\.|^output_lane\[", 1, 1500, 2, 0),
    ("readout ring and event builder", r"^event_builder\.", 1, 2500, 28, 0),
    ("Ethernet, registers, clock monitor", r"^(timing|phase_check|phase100_unit|monitor|sequencer|registers|phy_pins|clocks|control)\.",
     1, 3000, 8, 0),
]


def unit_of(name: str) -> str:
    """Unit type of a cell name."""
    for unit, pattern, *_ in UNITS:
        if re.search(pattern, name):
            return unit
    return "top level"


def main() -> int:
    """Print the per-unit table."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    if not args.netlist.is_file():
        print(f"unit_usage.py: {args.netlist} missing", file=sys.stderr)
        return 1
    design = json.loads(args.netlist.read_text())
    top = design["modules"]["krump_top"]
    totals: dict[str, list[int]] = defaultdict(lambda: [0, 0, 0])
    for name, cell in top["cells"].items():
        kind = cell["type"]
        path = cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")
        unit = unit_of(path)
        totals[unit][0] += LUT_WEIGHT.get(kind, 0)
        totals[unit][1] += kind in EBR_TYPES
        totals[unit][2] += kind == "MULT18X18D"
    print("| unit | LUT4 | EBR | MULT18X18D | customer estimate (LUT4, EBR, MULT) |")
    print("|---|---|---|---|---|")
    for unit, _, count, luts, rams, mults in UNITS:
        used = totals.get(unit, [0, 0, 0])
        print(f"| {unit} | {used[0]} | {used[1]} | {used[2]} | "
              f"{count} x {luts}, {rams}, {mults} = {count * luts}, {count * rams}, {count * mults} |")
    used = totals.get("top level", [0, 0, 0])
    print(f"| other | {used[0]} | {used[1]} | {used[2]} | |")
    total = [sum(values[index] for values in totals.values()) for index in range(3)]
    print(f"| total | {total[0]} | {total[1]} | {total[2]} | |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
