"""Builder vectors for the stereo occupancy x[12] of the upgrade image (design review DR-14).

Writes candidates in the format of builder_<tag>.hex (tests/cases/README.md) with one more
column, x12 = 8*m - 240, where m counts the matching records among the 60 lookups
(Specification, section 4.5). The cases are directed:
  m = 0 with every entry empty, and with every id filled by records outside the match window;
  m = 60, every lookup a match, with the window edges t - t0 = -256 and 255 among them;
  each of the 16 sets of stereo superlayers with a match in every lookup while the others have
    none (empty, or filled with records outside the window);
  every m from 0 to 60 once with every id filled and once with empty entries among them.
Records outside the window sit at t - t0 = 256 and -257 or far away (slot difference beyond
half the store's 1024 slots), and empty entries carry stale fields with lr = 00. Event slots
are 8 to 12 slots apart per quadrant and cross the store's 1024-slot wrap. x0 .. x11 come from
krump.model.build_inputs.

Usage: python3 tb/unit/builder/occupancy_vectors.py OUT_FILE [SEED]
"""

from __future__ import annotations

import sys

import numpy as np

from krump import geometry as g
from krump import model

FIRST_EVENT_SLOT = 0x07C0
STORE_SLOT_MODULUS = 1024
FINE_PER_SLOT = 32
MATCH_HALF_WINDOW = 256
N_QUADRANTS = 4
N_STEREO = len(g.STEREO_SL)
SPAN = g.BUILDER_SPAN
OCCUPANCY_OFFSET = 240


def entry(time: int, lr: int, prio: int) -> int:
    """Store entry {slot[9:0], fine[4:0], lr[1:0], prio} of a hit at ``time`` (1.25 ns)."""
    slot, fine = divmod(time, FINE_PER_SLOT)
    return ((slot % STORE_SLOT_MODULUS) << 8) | (fine << 3) | (lr << 1) | prio


class Entries:
    """Draws store entries relative to one candidate's event time."""

    def __init__(self, rng: np.random.Generator, t0: int) -> None:
        self.rng = rng
        self.t0 = t0

    def match(self) -> int:
        """A record inside the window, often on one of its edges."""
        draw = self.rng.random()
        if draw < 0.15:
            delta = -MATCH_HALF_WINDOW
        elif draw < 0.30:
            delta = MATCH_HALF_WINDOW - 1
        else:
            delta = int(self.rng.integers(-MATCH_HALF_WINDOW, MATCH_HALF_WINDOW))
        return entry(self.t0 + delta, int(self.rng.integers(1, 4)), int(self.rng.integers(2)))

    def outside(self) -> int:
        """A record outside the window: just past an edge, or far in either direction."""
        draw = self.rng.random()
        if draw < 0.3:
            delta = MATCH_HALF_WINDOW + int(self.rng.integers(3))
        elif draw < 0.6:
            delta = -MATCH_HALF_WINDOW - 1 - int(self.rng.integers(3))
        else:
            slots = int(self.rng.integers(9, STORE_SLOT_MODULUS - 8))
            delta = FINE_PER_SLOT * slots + int(self.rng.integers(FINE_PER_SLOT))
        return entry(self.t0 + delta, int(self.rng.integers(1, 4)), int(self.rng.integers(2)))

    def empty(self) -> int:
        """An empty entry, half of them with stale fields that would match."""
        if self.rng.random() < 0.5:
            return 0
        return entry(self.t0 + int(self.rng.integers(-MATCH_HALF_WINDOW, MATCH_HALF_WINDOW)), 0,
                     int(self.rng.integers(2)))

    def no_match(self, filled: bool) -> int:
        """An entry that is no match; every id holds a record when ``filled``."""
        if filled or self.rng.random() < 0.5:
            return self.outside()
        return self.empty()


def occupancy(entries: np.ndarray, t0: int) -> int:
    """x[12] = 8*m - 240 (Specification, section 4.5)."""
    matches = 0
    for value in entries.reshape(-1):
        value = int(value)
        if (value >> 1) & 3 == 0:
            continue
        slot_delta = ((value >> 8) - (t0 >> 5)) % STORE_SLOT_MODULUS
        if slot_delta >= STORE_SLOT_MODULUS // 2:
            slot_delta -= STORE_SLOT_MODULUS
        delta = FINE_PER_SLOT * slot_delta + ((value >> 3) & 0x1F) - (t0 & 0x1F)
        if -MATCH_HALF_WINDOW <= delta < MATCH_HALF_WINDOW:
            matches += 1
    return 8 * matches - OCCUPANCY_OFFSET


def case_layouts(rng: np.random.Generator) -> list[tuple[str, np.ndarray, bool]]:
    """Per case a (4, 15) map of matching lookups and whether every id holds a record."""
    layouts: list[tuple[str, np.ndarray, bool]] = []
    none = np.zeros((N_STEREO, SPAN), dtype=bool)
    every = np.ones((N_STEREO, SPAN), dtype=bool)
    for filled in (False, True):
        layouts += [("m0", none, filled)] * 2
    layouts += [("m60", every, True)] * 6
    for subset in range(1 << N_STEREO):
        rows = np.array([(subset >> i) & 1 for i in range(N_STEREO)], dtype=bool)
        for filled in (False, True):
            layouts.append((f"superlayers {subset:04b}", np.repeat(rows[:, None], SPAN, axis=1),
                            filled))
    for m in range(N_STEREO * SPAN + 1):
        for filled in (True, False):
            chosen = np.zeros(N_STEREO * SPAN, dtype=bool)
            chosen[rng.choice(N_STEREO * SPAN, size=m, replace=False)] = True
            layouts.append((f"m{m}", chosen.reshape(N_STEREO, SPAN), filled))
    order = rng.permutation(len(layouts))
    return [layouts[k] for k in order]


def main(argv: list[str]) -> int:
    """Write the vector file."""
    out = argv[1]
    seed = int(argv[2]) if len(argv) > 2 else 2701
    rng = np.random.default_rng(seed)
    centre = g.builder_center_table()
    alpha = g.alpha_table()
    half = g.BUILDER_HALF_SPAN
    next_slot = [FIRST_EVENT_SLOT + int(rng.integers(8)) for _ in range(N_QUADRANTS)]
    lines = []
    for number, (_, matching, filled) in enumerate(case_layouts(rng)):
        q = number % N_QUADRANTS
        event_slot = next_slot[q]
        next_slot[q] += 8 + int(rng.integers(5))
        col = 32 * q + int(rng.integers(32))
        row = int(rng.integers(g.N_ROWS))
        t0 = FINE_PER_SLOT * event_slot + int(rng.integers(FINE_PER_SLOT))
        page = int(rng.integers(2))
        draw = Entries(rng, t0)
        candidate = model.Candidate(quadrant=q, find_slot=event_slot, col=col, row=row,
                                    t0=t0, event_slot=event_slot, page=page)
        fields = [f"{q:x}", f"{event_slot & 0xFFFF:04x}", f"{col:02x}", f"{row:x}",
                  f"{t0 & 0x7FFF:04x}", f"{page:x}"]
        for i, sl in enumerate(g.STEREO_SL):
            k_c = int(centre[col, row, i])
            for j in range(SPAN):
                value = draw.match() if matching[i, j] else draw.no_match(filled)
                candidate.build_entries[i, j] = value
                fields += [f"{(k_c - half + j) % g.N_SL[sl]:03x}", f"{value:05x}"]
        x = model.build_inputs(candidate, centre, alpha)[:12]
        x12 = occupancy(candidate.build_entries, t0 & 0x7FFF)
        if x12 != 8 * int(matching.sum()) - OCCUPANCY_OFFSET:
            raise AssertionError(f"case {number}: count {x12} differs from the layout")
        fields += [f"{int(v) & 0x3FF:03x}" for v in x] + [f"{x12 & 0x3FF:03x}"]
        lines.append((event_slot, " ".join(fields)))
    header = (f"# generated by `python3 tb/unit/builder/occupancy_vectors.py OUT {seed}`; "
              "columns as builder_<tag>.hex, then x12\n")
    with open(out, "w") as stream:
        stream.write(header)
        for _, line in sorted(lines, key=lambda item: item[0]):
            stream.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
