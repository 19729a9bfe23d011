"""Directed stimulus for the low-threshold bit of the decision (Specification, section 4.9).

One line per event slot e, in order: the quadrant results of e as in decision.hex, then what
the bench drives in local slot e + 35, where the low condition and the prescale of e are
evaluated:
  run: the run level during slot e + 35;
  z_low, s_low, low_prescale: register values loaded at the end of phase 0 of slot e + 35, as a
    load through APPLY_SLOT naming that slot does, so Z_LOW and S_LOW are new for e + 1 and
    LOW_PRESCALE is new for e itself;
  reset: 1 raises the clk125 reset of the decision from phase 2 of slot e + 35 for 7 cycles;
  deposit: 1 sets LOW_CONDITIONS and LOW_BITS to 2^32 - 2 in phase 3 of slot e + 35.
The expected bit 3 and counters are not in the file: the bench computes them. The segments
cover the count held at 0 before run and during a run gap, LOW_PRESCALE 1, 2, 3, 0 and large
values, changes of LOW_PRESCALE in the middle of a count (to another value, to the same value,
and on a slot without a condition), the Z_LOW and S_LOW edges with z0 of both signs, the -512
corner and the two halves of the condition met by different quadrants, a change of Z_LOW and
S_LOW at a named slot, a reset of the decision alone in the middle of a count, and both
counters across their wrap.

Usage: python3 tb/unit/decision/low_directed_vectors.py OUT_FILE [SEED]
"""

from __future__ import annotations

import sys
from dataclasses import dataclass, field

import numpy as np

FIRST_EVENT_SLOT = 0x03E0
QUADRANTS = 4
Z_LOW_DEFAULT = 120
S_LOW_DEFAULT = 32
DECISION_SLOTS = 35


@dataclass
class Slot:
    """Stimulus of one event slot."""

    results: list[tuple[int, int, int, int]] = field(default_factory=list)   # valid z0 theta score
    run: int = 1
    z_low: int = Z_LOW_DEFAULT
    s_low: int = S_LOW_DEFAULT
    prescale: int = 8
    reset: int = 0
    deposit: int = 0


class Builder:
    """Appends event slots with a current register set."""

    def __init__(self, rng: np.random.Generator) -> None:
        self.rng = rng
        self.slots: list[Slot] = []
        self.run = 0
        self.z_low = Z_LOW_DEFAULT
        self.s_low = S_LOW_DEFAULT
        self.prescale = 8

    def background(self) -> list[tuple[int, int, int, int]]:
        """Results that never meet the low condition: too far out or scored too low."""
        kinds = (["far"] if self.z_low < 512 else []) + (["low"] if self.s_low > 0 else [])
        results = []
        for _ in range(QUADRANTS):
            if not kinds or self.rng.random() >= 0.4:
                results.append((0, 0, 0, 0))
                continue
            theta = int(self.rng.integers(-512, 512))
            if kinds[int(self.rng.integers(len(kinds)))] == "far":
                magnitude = int(self.rng.integers(self.z_low + 1, 513))
                z0 = -512 if magnitude == 512 else magnitude * int(self.rng.choice([-1, 1]))
                score = int(self.rng.integers(256))
            else:
                z0 = int(self.rng.integers(-512, 512))
                score = int(self.rng.integers(min(self.s_low, 256)))
            results.append((1, z0, theta, score))
        return results

    def condition(self) -> list[tuple[int, int, int, int]]:
        """Results of which at least one candidate meets the low condition."""
        results = self.background()
        if self.s_low > 255:
            return results
        q = int(self.rng.integers(QUADRANTS))
        z0 = int(self.rng.integers(-min(self.z_low, 512), min(self.z_low, 511) + 1))
        score = int(self.rng.integers(self.s_low, 256))
        results[q] = (1, z0, int(self.rng.integers(-512, 512)), score)
        return results

    def add(self, results: list[tuple[int, int, int, int]], **changes: int) -> None:
        """One event slot; keyword arguments change the registers or run from this slot on."""
        for name in ("run", "z_low", "s_low", "prescale"):
            if name in changes:
                setattr(self, name, changes[name])
        self.slots.append(Slot(results=results, run=self.run, z_low=self.z_low, s_low=self.s_low,
                               prescale=self.prescale, reset=changes.get("reset", 0),
                               deposit=changes.get("deposit", 0)))

    def traffic(self, count: int, probability: float, **changes: int) -> None:
        """``count`` event slots with the condition at the given probability."""
        for k in range(count):
            results = self.condition() if self.rng.random() < probability else self.background()
            self.add(results, **(changes if k == 0 else {}))

    def empty(self, count: int) -> None:
        """Event slots without any candidate."""
        for _ in range(count):
            self.add([(0, 0, 0, 0)] * QUADRANTS)

    def single(self, z0: int, score: int, quadrant: int = 0) -> None:
        """One event slot with one candidate."""
        results = [(0, 0, 0, 0)] * QUADRANTS
        results[quadrant] = (1, z0, int(self.rng.integers(-512, 512)), score)
        self.add(results)


def edges(b: Builder, z_low: int, s_low: int) -> None:
    """Single candidates on both sides of the Z_LOW and S_LOW edges, P = 1 so bit 3 = low(e)."""
    b.empty(1)
    b.add([(0, 0, 0, 0)] * QUADRANTS, z_low=z_low, s_low=s_low, prescale=1)
    z_values = {0, z_low, -z_low, z_low + 1, -z_low - 1, max(z_low - 1, 0), -max(z_low - 1, 0),
                511, -512}
    s_values = {s_low, s_low - 1, 0, 255, min(s_low + 1, 255)}
    for z0 in sorted(v for v in z_values if -512 <= v <= 511):
        for score in sorted(v for v in s_values if 0 <= v <= 255):
            b.single(z0, score, int(b.rng.integers(QUADRANTS)))
    # each half of the condition met by a different candidate only
    if z_low < 511 and s_low > 0:
        for _ in range(4):
            results = [(0, 0, 0, 0)] * QUADRANTS
            first, second = b.rng.choice(QUADRANTS, size=2, replace=False)
            results[first] = (1, z_low + 1, 0, 255)
            results[second] = (1, 0, 0, s_low - 1)
            b.add(results)


def main(argv: list[str]) -> int:
    """Write the stimulus file."""
    out = argv[1]
    seed = int(argv[2]) if len(argv) > 2 else 2901
    b = Builder(np.random.default_rng(seed))

    # count held at 0 before the run state, then LOW_PRESCALE 3 from the first run slot
    b.traffic(60, 1.0, run=0, prescale=3)
    b.traffic(30, 1.0, run=1)

    # LOW_PRESCALE 1, 2, 3, then 0 and back
    b.traffic(40, 0.6, prescale=1)
    b.traffic(40, 0.6, prescale=2)
    b.traffic(60, 0.5, prescale=3)
    b.traffic(40, 0.7, prescale=0)
    b.traffic(30, 0.7, prescale=3)

    # a gap in the run state in the middle of a count
    b.traffic(5, 1.0, prescale=4)
    b.traffic(6, 1.0, run=0)
    b.traffic(12, 1.0, run=1)

    # LOW_PRESCALE changed in the middle of a count: to another value on a condition slot,
    # to the same value, and to another value on a slot without a condition
    b.traffic(3, 1.0, prescale=5)
    b.traffic(9, 1.0, prescale=4)
    b.traffic(2, 1.0, prescale=4)
    b.traffic(3, 1.0)
    b.add(b.background(), prescale=6)
    b.empty(1)
    b.traffic(14, 1.0)

    # large values: 1000 in 2,100 condition slots, then 65535
    b.traffic(2100, 1.0, prescale=1000)
    b.traffic(300, 0.9, prescale=65535)

    # Z_LOW and S_LOW edges with bit 3 showing the condition of every slot
    for z_low, s_low in ((37, 100), (0, 1), (511, 0), (512, 255), (120, 256), (65535, 32)):
        edges(b, z_low, s_low)

    # Z_LOW and S_LOW changed at a named slot: the old values still hold for its event slot
    b.add([(1, 40, 0, 90)] + [(0, 0, 0, 0)] * 3, z_low=40, s_low=90, prescale=1)
    b.add([(1, 40, 0, 90)] + [(0, 0, 0, 0)] * 3)
    b.add([(1, 40, 0, 90)] + [(0, 0, 0, 0)] * 3, z_low=39, s_low=91)
    b.add([(1, 40, 0, 90)] + [(0, 0, 0, 0)] * 3)
    b.add([(1, 40, 0, 90)] + [(0, 0, 0, 0)] * 3, z_low=40, s_low=90)
    b.add([(1, 40, 0, 90)] + [(0, 0, 0, 0)] * 3)
    b.traffic(10, 0.5, z_low=Z_LOW_DEFAULT, s_low=S_LOW_DEFAULT)

    # a reset of the decision alone in the middle of a count, with no candidate near it
    b.traffic(6, 1.0, prescale=4)
    b.empty(3)
    b.add([(0, 0, 0, 0)] * QUADRANTS, reset=1)
    b.empty(3)
    b.traffic(20, 1.0)

    # both counters across the wrap of 2^32
    b.traffic(3, 1.0, prescale=2)
    b.add(b.background(), deposit=1)
    b.traffic(8, 1.0)
    b.traffic(40, 0.5, prescale=8)

    lines = [f"# generated by `python3 tb/unit/decision/low_directed_vectors.py OUT {seed}`; e "
             + " ".join(f"valid{q} z0_{q} theta{q} score{q}" for q in range(QUADRANTS))
             + " run z_low s_low low_prescale reset deposit"]
    for k, slot in enumerate(b.slots):
        fields = [f"{FIRST_EVENT_SLOT + k:04x}"]
        for valid, z0, theta, score in slot.results:
            fields += [f"{valid:x}", f"{z0 & 0x3FF:03x}", f"{theta & 0x3FF:03x}", f"{score:02x}"]
        fields += [f"{slot.run:x}", f"{slot.z_low:04x}", f"{slot.s_low:03x}", f"{slot.prescale:04x}",
                   f"{slot.reset:x}", f"{slot.deposit:x}"]
        lines.append(" ".join(fields))
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
