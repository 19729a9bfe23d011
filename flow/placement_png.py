#!/usr/bin/env python3
"""Draw the placement of krump_top as a small PNG (krump-l1t architecture, Floorplan).

Reads the JSON that nextpnr writes with --write, takes each cell's NEXTPNR_BEL
(X<col>/Y<row>/<site>) and colours the tile by the unit that owns most of its cells.
Multiplier rows 10, 34, 58 and block RAM rows 22, 46, 70, 82 are marked in grey where
unused. Written with zlib only.
"""

from __future__ import annotations

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

COLUMNS = 127
ROWS = 96
SCALE = 4
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# Unit colours by instance-name prefix, first match wins
UNITS = [
    ("fitter", (220, 60, 60)),
    ("classify", (240, 150, 40)),
    ("to_fit", (255, 255, 0)),
    ("from_fit", (255, 255, 0)),
    ("finder", (60, 120, 220)),
    ("scheduler", (120, 90, 200)),
    ("builder", (60, 180, 180)),
    ("window", (70, 170, 70)),
    ("receiver", (150, 110, 60)),
    ("timing", (200, 200, 200)),
    ("decide", (230, 90, 200)),
    ("sender", (230, 90, 200)),
    ("phase100_unit", (255, 255, 255)),
    ("", (110, 110, 110)),
]
SPECIAL_ROWS = (10, 22, 34, 46, 58, 70, 82)


def unit_of(name: str) -> int:
    """Index into UNITS of a cell name."""
    for index, (key, _) in enumerate(UNITS):
        if key in name:
            return index
    return len(UNITS) - 1


def write_png(path: Path, image: np.ndarray) -> None:
    """Write an RGB uint8 array as PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind: bytes, data: bytes) -> bytes:
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main() -> int:
    """Read the placed netlist and write the picture."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("png", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"placement_png.py: {args.netlist} missing", file=sys.stderr)
        return 1
    design = json.loads(args.netlist.read_text())
    top = next(iter(design["modules"].values()))
    tiles: dict[tuple[int, int], Counter] = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if match is None:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(key, Counter())[unit_of(name)] += 1

    image = np.zeros((ROWS * SCALE, COLUMNS * SCALE, 3), dtype=np.uint8)
    for row in SPECIAL_ROWS:
        image[row * SCALE:(row + 1) * SCALE, :, :] = 40
    for (column, row), counter in tiles.items():
        colour = UNITS[counter.most_common(1)[0][0]][1]
        image[row * SCALE:(row + 1) * SCALE - 1, column * SCALE:(column + 1) * SCALE - 1] = colour
    write_png(args.png, image)
    print(f"placement_png.py: {len(tiles)} tiles drawn to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
