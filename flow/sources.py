#!/usr/bin/env python3
"""Source list of krump_top."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path

RTL_AREAS = ("prims", "ctrl", "top", "link", "find", "build", "fit", "cdc", "decide", "eth", "readout")
UNITS = ("link_rx", "timing_rx", "seg_window", "hough_finder", "track_scheduler",
         "input_builder", "handoff_125_100", "fitter_engine", "classifier_engine",
         "handoff_100_125", "decision", "out_link")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.MULTILINE)


def main() -> int:
    """Print one source path per line; fail when a unit has no file."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."))
    args = parser.parse_args()

    files: list[Path] = []
    known: set[str] = set()
    for area in RTL_AREAS:
        for path in sorted((args.root / "rtl" / area).glob("*.v")):
            files.append(path)
            known.update(MODULE.findall(path.read_text(errors="replace")))
    missing = [unit for unit in UNITS if unit not in known]
    if missing:
        print(f"sources.py: no file defines {', '.join(missing)}", file=sys.stderr)
        return 1
    for path in files:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
