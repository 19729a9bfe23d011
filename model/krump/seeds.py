"""Seed ranges of the network samples."""

from __future__ import annotations

# Generator seeds per sample
TRAIN_SEEDS: range = range(100_000, 100_150)
TUNE_SEEDS: range = range(200_000, 200_050)
TEST_SEEDS: range = range(300_000, 300_100)

# Initialisation of the float networks and minibatch order
FITTER_INIT_SEED: int = 11
CLASSIFIER_INIT_SEED: int = 12
SHUFFLE_SEED: int = 13

# Placeholder weights used before a trained set exists
PLACEHOLDER_SEED: int = 7


def check_disjoint() -> None:
    """Raise when two seed ranges overlap (Specification, section 9)."""
    ranges = {"train": TRAIN_SEEDS, "tune": TUNE_SEEDS, "test": TEST_SEEDS}
    names = list(ranges)
    for a in range(len(names)):
        for b in range(a + 1, len(names)):
            first, second = ranges[names[a]], ranges[names[b]]
            if max(first.start, second.start) < min(first.stop, second.stop):
                raise ValueError(f"seed ranges {names[a]} and {names[b]} overlap")


check_disjoint()
