#!/usr/bin/env python3
"""Threshold case boundary check."""
from __future__ import annotations

import argparse
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "tb" / "top"))

from krump import model as m  # noqa: E402
from krump import readout, vectors  # noqa: E402
import top_vectors as tv  # noqa: E402

# Each unit's slot or phase of taking its threshold, moved by one: a move that changes no frame
# of an image means the case cannot see where that unit takes its threshold.
MOVES = (("FIND_DELAY", -1), ("FIND_DELAY", 1), ("CUT_DELAY", -1), ("CUT_DELAY", 1), ("WINDOW_PHASE", -2))


def frames(records: np.ndarray, loads: tuple, name: str = "", step: int = 0) -> tuple[list, list]:
    original = getattr(m, name) if name else 0
    if name:
        setattr(m, name, original + step)
    try:
        trace, upgrade = vectors.model_both_images(records, m.ModelParams(loads=loads))
    finally:
        if name:
            setattr(m, name, original)
    return list(trace.F), list(upgrade)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first-apply", type=int, default=tv.FIRST_APPLY, help="local slot of the first load")
    parser.add_argument("--second-apply", type=int, default=tv.SECOND_APPLY, help="local slot of the second load")
    args = parser.parse_args()
    records, _, _ = readout.read_case(tv.CASES_DIR / "top_saturated")
    records = np.concatenate([records, np.zeros((tv.THRESHOLD_TAIL, records.shape[1]), dtype=records.dtype)])
    records = records.reshape(len(records), 8, 3)
    loads = ((args.first_apply, {tv.THRESHOLD_NAMES[a]: v for a, v in tv.FIRST_SET.items()}),
             (args.second_apply, {tv.THRESHOLD_NAMES[a]: v for a, v in tv.SECOND_SET.items()}))
    shipping, upgrade = frames(records, loads)
    passed = failed = 0
    for name, step in MOVES:
        moved_shipping, moved_upgrade = frames(records, loads, name, step)
        counts = (sum(a != b for a, b in zip(shipping, moved_shipping)),
                  sum(a != b for a, b in zip(upgrade, moved_upgrade)))
        ok = min(counts) > 0
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name} {step:+d}: {counts[0]} shipping and {counts[1]} upgrade frames differ",
              flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
