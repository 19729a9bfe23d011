"""Operating-point figures on hand-made truth tables (Specification, section 9)."""

from __future__ import annotations

import numpy as np

from krump import generator, operating_point

VERTEX = generator.KIND_VERTEX
DISPLACED = generator.KIND_DISPLACED
N_SLOTS = 256

# Collisions by slot: A 10, B 14, C 40, D 57, E 74, F 90, G 120, H 200 (not counted)
TRACKS = [  # (collision slot, kind)
    (10, VERTEX), (10, DISPLACED),
    (14, VERTEX),
    (40, DISPLACED),
    (57, VERTEX),
    (74, VERTEX),
    (90, VERTEX),
    (120, VERTEX),
    (200, VERTEX),
]
CANDIDATES = [  # (track, event slot, passes)
    (1, 11, False),   # A through its displaced track; a fake sets F bit 0 of slot 11
    (-1, 11, True),
    (2, 15, False),   # B: its slot stays clear, though a fake fires in the collision slot
    (-1, 14, True),
    (3, 41, True),    # C: displaced tracks alone, not counted
    (4, 58, True),    # D: isolated, gaps of 17 slots on both sides
    (5, 74, False),   # E: the second candidate's slot fires; F lies 16 slots after E
    (5, 76, True),
    (7, -1, True),    # G: event slot outside the run
    (8, 201, True),   # H: outside the counted slots
]


def figures() -> tuple[dict, dict]:
    """Collision efficiency of the hand-made case."""
    track_slot = np.array([slot for slot, _ in TRACKS], dtype=np.int64)
    track_kind = np.array([kind for _, kind in TRACKS], dtype=np.int64)
    candidate_track = np.array([track for track, _, _ in CANDIDATES], dtype=np.int64)
    candidate_slot = np.array([slot for _, slot, _ in CANDIDATES], dtype=np.int64)
    passed = np.array([flag for _, _, flag in CANDIDATES], dtype=bool)
    fired = operating_point.bit0(candidate_slot, passed, N_SLOTS)
    counted = np.ones(N_SLOTS, dtype=bool)
    counted[192:] = False
    return operating_point.collision_efficiency(track_slot, track_kind, candidate_track,
                                                candidate_slot, fired, counted)


def test_bit0_of_hand_made_case() -> None:
    print("physics: F bit 0 per slot of the hand-made case")
    fired = np.flatnonzero(operating_point.bit0(
        np.array([slot for _, slot, _ in CANDIDATES], dtype=np.int64),
        np.array([flag for _, _, flag in CANDIDATES], dtype=bool), N_SLOTS))
    assert fired.tolist() == [11, 14, 41, 58, 76, 201]


def test_collision_efficiency_of_hand_made_case() -> None:
    every, isolated = figures()
    print(f"physics: collisions {every['k']}/{every['n']}, isolated {isolated['k']}/{isolated['n']}")
    assert (every["k"], every["n"]) == (3, 6)
    assert (isolated["k"], isolated["n"]) == (1, 2)
    assert abs(every["error"] - np.sqrt(0.5 * 0.5 / 6)) < 1e-12


def test_background_rate_in_khz() -> None:
    fired = np.zeros(1000, dtype=bool)
    fired[:150] = True
    counted = np.ones(1000, dtype=bool)
    counted[:100] = False
    rate = operating_point.background_rate(fired, counted)
    print(f"physics: background {rate['k']}/{rate['n']} slots, {rate['khz']:.1f} kHz")
    assert (rate["k"], rate["n"]) == (50, 900)
    assert abs(rate["khz"] - 50 / 900 * 25_000) < 1e-9
