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

# Each register's slot of taking, moved by one slot either way. S_CUT takes part in the upgrade image only.
MOVES = tuple((name, step) for name in ("FIND_THRESHOLD", "Z_CUT", "S_CUT", "W_MULT", "L_ACC") for step in (-1, 1))
# The low-threshold registers of the upgrade image, in upgrade_low_threshold
LOW_MOVES = tuple((name, step) for name in ("Z_LOW", "S_LOW", "LOW_PRESCALE") for step in (-1, 1))


def moved(name: str, step: int):
    """Context in which one entry of the model's table is moved; the table is read at every call."""
    class Moved:
        def __enter__(self):
            self.original = m.THRESHOLD_TAKEN[name] if name else None
            if name:
                m.THRESHOLD_TAKEN[name] = (self.original[0] + step, self.original[1])

        def __exit__(self, *_):
            if name:
                m.THRESHOLD_TAKEN[name] = self.original
    return Moved()


def frames(records: np.ndarray, loads: tuple, name: str = "", step: int = 0) -> tuple[list, list]:
    """F of both images with one entry of the model's table moved."""
    with moved(name, step):
        trace, upgrade = vectors.model_both_images(records, m.ModelParams(loads=loads))
    return list(trace.F), list(upgrade)


def accept_event_slots(loads: tuple, accept_slots: list, name: str = "", step: int = 0) -> list:
    """Event slot of each accept of the case, with the L_ACC taken at its slot."""
    with moved(name, step):
        params = m.ModelParams(loads=loads)
        return [t - readout.ACCEPT_DELAY - params.taken("L_ACC", t) for t in accept_slots]


def low_outcome(records: np.ndarray, loads: tuple, name: str = "", step: int = 0) -> tuple[list, tuple]:
    """Upgrade F and the two counters read at the end of upgrade_low_threshold."""
    with moved(name, step):
        _, upgrade = m.both_images(records, m.ModelParams(loads=loads))
    return list(upgrade.F), (int(upgrade.low_conditions[-1]), int(upgrade.low_bits[-1]))


def threshold_checks(args) -> tuple[int, int]:
    """top_thresholds and upgrade_thresholds."""
    records, _, _ = readout.read_case(tv.CASES_DIR / "top_saturated")
    records = np.concatenate([records, np.zeros((tv.THRESHOLD_TAIL, records.shape[1]), dtype=records.dtype)])
    records = records.reshape(len(records), 8, 3)
    loads = ((args.first_apply, {tv.THRESHOLD_NAMES[a]: v for a, v in tv.FIRST_SET.items()}),
             (args.second_apply, {tv.THRESHOLD_NAMES[a]: v for a, v in tv.SECOND_SET.items()}))
    shipping, upgrade = frames(records, loads)
    accept_slots = tv.threshold_accept_slots(args.first_apply, args.second_apply)
    events = accept_event_slots(loads, accept_slots)
    passed = failed = 0
    for name, step in MOVES:
        if name == "L_ACC":
            moved_slots = accept_event_slots(loads, accept_slots, name, step)
            counts = (sum(a != b for a, b in zip(events, moved_slots)),) * 2
            what = "accepts change their event slot"
        else:
            moved_shipping, moved_upgrade = frames(records, loads, name, step)
            counts = (sum(a != b for a, b in zip(shipping, moved_shipping)),
                      sum(a != b for a, b in zip(upgrade, moved_upgrade)))
            what = "shipping and upgrade frames differ"
        ok = counts[1] > 0 and (name == "S_CUT" or counts[0] > 0)
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name} {step:+d}: {counts[0]} and {counts[1]} {what}", flush=True)
    replaced = (loads[0], (tv.SECOND_APPLY_REPLACED, loads[1][1]))
    moved_shipping, moved_upgrade = frames(records, replaced)
    counts = (sum(a != b for a, b in zip(shipping, moved_shipping)), sum(a != b for a, b in zip(upgrade, moved_upgrade)))
    ok = min(counts) > 0
    passed += ok
    failed += not ok
    print(f"{'ok  ' if ok else 'FAIL'} second load at the replaced slot: {counts[0]} and {counts[1]} frames differ",
          flush=True)
    return passed, failed


def low_checks(args) -> tuple[int, int]:
    """upgrade_low_threshold: Z_LOW, S_LOW and LOW_PRESCALE."""
    records = tv.low_records()
    first_apply, second_apply = tv.low_apply_slots(records)
    first_apply = args.low_first_apply or first_apply
    second_apply = args.low_second_apply or second_apply
    print(f"low-threshold loads at local slots {first_apply} and {second_apply}", flush=True)
    loads = tv.low_loads(first_apply, second_apply)
    fields, counters = low_outcome(records, loads)
    passed = failed = 0
    for name, step in LOW_MOVES:
        moved_fields, moved_counters = low_outcome(records, loads, name, step)
        changed = sum(a != b for a, b in zip(fields, moved_fields))
        ok = changed > 0
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name} {step:+d}: {changed} upgrade frames differ, counters "
              f"{moved_counters[0]} and {moved_counters[1]} against {counters[0]} and {counters[1]}", flush=True)
    return passed, failed


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first-apply", type=int, default=tv.FIRST_APPLY, help="local slot of the first load")
    parser.add_argument("--second-apply", type=int, default=tv.SECOND_APPLY, help="local slot of the second load")
    parser.add_argument("--low-first-apply", type=int, default=0,
                        help="local slot of the first load of upgrade_low_threshold (default: the case's)")
    parser.add_argument("--low-second-apply", type=int, default=0,
                        help="local slot of the second load of upgrade_low_threshold (default: the case's)")
    args = parser.parse_args()
    passed, failed = threshold_checks(args)
    low_passed, low_failed = low_checks(args)
    print(f"{passed + low_passed} passed, {failed + low_failed} failed")
    return 1 if failed + low_failed else 0


if __name__ == "__main__":
    sys.exit(main())
