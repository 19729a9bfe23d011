"""Main-path model against the specification (Specification, sections 4.2-4.10 and 5)."""

from __future__ import annotations

import math

import numpy as np
import pytest

import reference as ref
from krump import frames, generator, network
from krump import geometry as g
from krump import model

AXIAL = (0, 2, 4, 6)
STEREO = (1, 3, 5, 7)
LINK_OF_SL = (0, 4, 1, 5, 2, 6, 3, 7)
D = 8
RIGHT = 0b10
LEFT = 0b01


# Crafted inputs

def empty_records(n_slots: int) -> np.ndarray:
    """No record on any link (Specification, section 1.2)."""
    return np.zeros((n_slots, 8, 3), dtype=np.int64)


def add_record(records: np.ndarray, superlayer: int, slot: int, seg_id: int, fine: int,
               lr: int = RIGHT, prio: int = 1) -> None:
    """Put a record into the first free lane of the superlayer's link (section 1.2)."""
    link = LINK_OF_SL[superlayer]
    for lane in range(3):
        if records[slot, link, lane] == 0:
            records[slot, link, lane] = ref.segment_payload(1, seg_id, fine, lr, prio)
            return
    raise AssertionError("link slot full")


PATTERNS = g.pattern_table()


def pattern_ids(col: int, row: int) -> list[list[int]]:
    """Ids of the pattern of a cell per axial superlayer (Specification, section 4.3)."""
    table = PATTERNS
    ids = []
    for a, sl in enumerate(AXIAL):
        lo, width = (int(v) for v in table[col, row, a])
        ids.append([(lo + j) % ref.CELLS[sl] for j in range(width)])
    return ids


def track_params(phi_ref: float, omega: float, event_slot: int, z0: float = 0.0,
                 theta: float = math.pi / 2) -> tuple:
    """Vertex track (event slot, kind, z0, d0, theta, phi0, omega) with a given azimuth at
    R_REF (Specification, sections 2.3 and 4.3)."""
    phi0 = phi_ref + math.asin(ref.R_REF * omega / 2.0)
    return (event_slot, generator.KIND_VERTEX, z0, 0.0, theta, phi0, omega)


def column_centre(col: float) -> float:
    """Azimuth of a (fractional) column position."""
    return col * 2.0 * math.pi / 128.0


def row_centre(row: int) -> float:
    """Curvature at the centre of a row (Specification, section 4.3)."""
    return -ref.OMEGA_MAX + (row + 0.5) * 2.0 * ref.OMEGA_MAX / ref.ROWS


# Independent reading of the store visibility (Specification, section 4.2)

class Visibility:
    """Lookup results by the rule of Specification, section 4.2, from the raw records."""

    def __init__(self, records: np.ndarray) -> None:
        self.history: dict[tuple[int, int], list[tuple[int, int, int, int, int]]] = {}
        slots, links, lanes = np.nonzero((records >> 17) & 1)
        for s, link, lane in zip(slots, links, lanes):
            record = int(records[s, link, lane])
            sl = LINK_OF_SL.index(int(link))
            key = (sl, (record >> 8) & 0x1FF)
            self.history.setdefault(key, []).append(
                (int(s), int(lane), (record >> 3) & 0x1F, (record >> 1) & 3, record & 1))

    def lookup(self, superlayer: int, seg_id: int, local_slot: int,
               cycle: int) -> tuple[int, int, int, int] | None:
        """(data slot, fine, lr, prio) of the latest visible record, or None (section 4.2).

        A read in cycle p of model slot L sees data slots up to L - 6 and records r < p of
        data slot L - 5; the scrubber has emptied a record 64 or more slots older than L - 5
        before its 10-bit tag could alias.
        """
        best = None
        for slot, lane, fine, lr, prio in self.history.get((superlayer, seg_id), []):
            visible = slot <= local_slot - 6 or (slot == local_slot - 5 and lane < cycle)
            if visible and (best is None or (slot, lane) > best[:2]):
                best = (slot, lane, fine, lr, prio)
        if best is None or local_slot - 5 - best[0] >= 64:
            return None
        return best[0], best[2], best[3], best[4]


def expected_t0(visibility: Visibility, col: int, row: int, find_slot: int) -> int:
    """t0 = smallest 32*slot + fine of the counted records (Specification, section 4.4)."""
    best = -1
    for a, sl in enumerate(AXIAL):
        for j, seg_id in enumerate(pattern_ids(col, row)[a]):
            seen = visibility.lookup(sl, seg_id, find_slot + 9, j)
            if seen is None or not find_slot - D + 1 <= seen[0] <= find_slot:
                continue
            t = 32 * seen[0] + seen[1]
            best = t if best < 0 else min(best, t)
    return best


def expected_inputs(visibility: Visibility, col: int, row: int, t0: int,
                    event_slot: int) -> list[int]:
    """The 12 builder inputs: ids k_c-7 .. k_c+7, id j read in cycle j mod 5 of slot
    e + 18 + j div 5 (Specification, section 4.5)."""
    centres = g.builder_center_table()
    alpha = g.alpha_table()
    x = [0] * 12
    for i, sl in enumerate(STEREO):
        n = ref.CELLS[sl]
        k_c = int(centres[col, row, i])
        best = None
        for j in range(15):
            seen = visibility.lookup(sl, (k_c - 7 + j) % n, event_slot + 18 + j // 5, j % 5)
            if seen is None:
                continue
            slot_delta = (seen[0] - (t0 >> 5)) % 1024
            if slot_delta >= 512:
                slot_delta -= 1024
            delta_t = 32 * slot_delta + seen[1] - (t0 & 31)
            if not -256 <= delta_t < 256:
                continue
            dk = j - 7
            if best is None or (abs(dk), dk) < (abs(best[0]), best[0]):
                best = (dk, delta_t, seen[2])
        if best is not None:
            lrs = {RIGHT: 1, LEFT: -1, 0b11: 0}[best[2]]
            x[3 * i] = ref.sat10(2 * best[1])
            x[3 * i + 1] = ref.sat10(64 * best[0] + 16 * lrs)
        x[3 * i + 2] = ref.sat10(int(alpha[row, i]))
    return x


def expected_occupancy(visibility: Visibility, col: int, row: int, t0: int,
                       event_slot: int) -> int:
    """x[12] = 8m - 240, m the records among the 60 stereo lookups that match under the rule
    of the twelve inputs, chosen or not (Specification, section 4.5)."""
    centres = g.builder_center_table()
    matches = 0
    for i, sl in enumerate(STEREO):
        k_c = int(centres[col, row, i])
        for j in range(15):
            seen = visibility.lookup(sl, (k_c - 7 + j) % ref.CELLS[sl],
                                     event_slot + 18 + j // 5, j % 5)
            if seen is None:
                continue
            slot_delta = (seen[0] - (t0 >> 5)) % 1024
            if slot_delta >= 512:
                slot_delta -= 1024
            if -256 <= 32 * slot_delta + seen[1] - (t0 & 31) < 256:
                matches += 1
    return 8 * matches - 240


# Helpers on model results

def run_model(records: np.ndarray, **params) -> "model.Trace":
    """Run the model with register values (Specification, section 8.1)."""
    return model.TriggerModel(model.ModelParams(**params)).run(records)


def selections(trace: "model.Trace") -> list[tuple[int, int, int, int]]:
    """(find slot, quadrant, column, row) of every finder selection."""
    found = []
    for f, q in zip(*np.nonzero(trace.sel_valid)):
        found.append((int(f), int(q), int(trace.sel_col[f, q]), int(trace.sel_row[f, q])))
    return found


@pytest.fixture(scope="module")
def nominal() -> tuple["generator.Run", "model.Trace"]:
    """A nominal-occupancy run and its trace, shipping image."""
    run = generator.generate(1200, "nominal", 9001)
    return run, model.TriggerModel(model.ModelParams()).run(run.records)


# Tests

def test_latency_table_sums_to_40() -> None:
    """Section 5 stage counts sum to 40 slots = 200 clk125 cycles with a pad of 2; the sum
    without the pad is 30 + D; the largest D is 10 (9 with one more fit slot); the model's
    slot offsets follow the table (Specification, sections 4.2-4.10 and 5).

    Seen to fail once with geometry.BUILD_DELAY monkeypatched to 17.
    """
    stages = {"receive": 5, "window": 1, "find": 3, "schedule": 2, "last axial hit": D - 1,
              "build": 3, "hand-off in": 1, "fit": 12, "hand-off out": 1, "decide": 2,
              "serialise": 1, "pad": 2}
    assert sum(stages.values()) == 40
    assert 40 * 5 == 200
    assert sum(stages.values()) - stages["pad"] == 30 + D
    assert 40 - 30 == 10 and 40 - 31 == 9
    assert g.L_RX == stages["receive"]
    assert g.MAP_DELAY == g.L_RX + stages["window"]
    assert g.FIND_DELAY == g.MAP_DELAY + stages["find"]
    assert g.BUILD_DELAY == g.FIND_DELAY + stages["schedule"] + stages["last axial hit"]
    assert g.BUILT_DELAY == g.BUILD_DELAY + stages["build"]
    assert g.FIT_START_DELAY == g.BUILT_DELAY + stages["hand-off in"]
    assert g.FIT_DONE_DELAY == g.FIT_START_DELAY + stages["fit"]
    assert g.DECIDE_DELAY == g.FIT_DONE_DELAY + stages["hand-off out"] + stages["decide"]
    assert g.OUTPUT_DELAY == g.DECIDE_DELAY + stages["serialise"] + stages["pad"] == 40
    assert g.D == D


def clean_single_tracks(count: int, spacing: int, seed: int) -> "generator.Run":
    """Noise-free vertex tracks drawn as in Specification, section 2.3, one every `spacing`
    slots, every segment recorded."""
    rng = np.random.default_rng(seed)
    tracks = []
    for k in range(count):
        inv_pt = rng.uniform(0.2, 2.0)
        omega = rng.choice((-1.0, 1.0)) * inv_pt * 0.0045
        cos_theta = rng.uniform(math.cos(math.radians(145)), math.cos(math.radians(35)))
        tracks.append((spacing * k + 2, generator.KIND_VERTEX, float(rng.normal(0, 1)), 0.0,
                       math.acos(cos_theta), float(rng.uniform(0, 2 * math.pi)), float(omega)))
    return generator.generate_tracks(spacing * count + 20, "empty", seed + 1, tracks,
                                     efficiency=1.0)


@pytest.fixture(scope="module")
def clean_tracks() -> tuple["generator.Run", "model.Trace", int]:
    """300 clean single tracks 30 slots apart and their trace."""
    spacing = 30
    run = clean_single_tracks(300, spacing, 31)
    return run, run_model(run.records), spacing


def per_track(run: "generator.Run", trace: "model.Trace", spacing: int):
    """(track, its candidates, number of its axial superlayers) for every track."""
    for k, track in enumerate(run.truth):
        axial = {s.superlayer for s in track.segments if s.superlayer in AXIAL}
        mine = [c for c in trace.candidates if spacing * k <= c.find_slot < spacing * (k + 1)]
        yield track, mine, len(axial)


def test_single_clean_tracks_one_admitted(clean_tracks) -> None:
    """Single noise-free vertex tracks: a track with three or four axial segments gives
    exactly one admitted candidate, found in find slots e .. e+7, with e its collision slot
    or later; a track with fewer gives none (Specification, sections 4.3 and 4.4).

    Seen to fail once with geometry.ENGINE_SPACING monkeypatched to 1.
    """
    run, trace, spacing = clean_tracks
    problems = []
    for track, mine, n_axial in per_track(run, trace, spacing):
        admitted = [c for c in mine if c.status == model.ADMITTED]
        if n_axial < 3:
            if mine:
                problems.append((track.index, "candidate without three axial segments"))
            continue
        if len(admitted) != 1:
            problems.append((track.index, "admitted", len(admitted)))
            continue
        c = admitted[0]
        if not track.event_slot <= c.find_slot <= track.event_slot + 7:
            problems.append((track.index, "find slot", c.find_slot, track.event_slot))
        if not track.event_slot <= c.event_slot <= track.event_slot + 7:
            problems.append((track.index, "event slot", c.event_slot, track.event_slot))
    assert not problems, problems[:8]


@pytest.mark.xfail(strict=True, reason=(
    "Specification, section 4.3: the hold of find slot f-1 spreads one cell per slot, so a "
    "cluster that grows by two rows in one slot yields a second selection (about 7% of clean "
    "single tracks; the second is dropped as busy and counted)"))
def test_single_clean_tracks_one_candidate(clean_tracks) -> None:
    """Single noise-free vertex tracks give exactly one finder selection each, as the hold
    rule of Specification, section 4.3 states ('a cluster yields one candidate when it first
    reaches threshold, and none again while its votes stay at or above threshold').

    Fails on the model as specified: see the reason.
    """
    run, trace, spacing = clean_tracks
    doubles = [(track.index, [(c.col, c.row, c.find_slot, c.status) for c in mine])
               for track, mine, n_axial in per_track(run, trace, spacing)
               if n_axial >= 3 and len(mine) != 1]
    assert not doubles, (len(doubles), doubles[:4])


def case6_records(base: int, extra_id: int | None) -> tuple[np.ndarray, int]:
    """Second-review case 6: axial hits in data slots base+0, +5, +6, +7 on the centre ids of
    the patterns of cell (40, 5); with `extra_id`, one more record on superlayer 2 in slot
    base-3, visible to the t0 lookup but outside the vote window. Returns records and t0."""
    ids = pattern_ids(40, 5)
    records = empty_records(base + 60)
    fine = (17, 3, 9, 30)
    for a, (sl, delay) in enumerate(zip(AXIAL, (0, 5, 6, 7))):
        add_record(records, sl, base + delay, ids[a][len(ids[a]) // 2], fine[a])
    if extra_id is not None:
        add_record(records, 2, base - 3, extra_id, 0)
    return records, 32 * base + fine[0]


def test_case6_found_once_and_t0_from_voters() -> None:
    """Second-review case 6 (D = 8, threshold 3): axial hits in data slots 0, 5, 6, 7 (shifted
    by 20) are found at find slot 6 with e = 0; at find slot 8 the map covers slots 1..8, the
    selected cell still has 3 votes (over threshold) and is not reported again; t0 comes only
    from hits that voted: a faster record in slot -3 on another pattern id of the selected
    cell, visible in the store, is not used (Specification, sections 4.2-4.4).

    Seen to fail once with the vote window check of model._event_time widened by three slots
    (f - D - 2 instead of f - D + 1).
    """
    base = 20
    records, t0 = case6_records(base, None)
    found = selections(run_model(records, FIND_THRESHOLD=3))
    assert len(found) == 1 and found[0][0] == base + 6
    _, quadrant, col, row = found[0]
    hit_id = pattern_ids(40, 5)[1][len(pattern_ids(40, 5)[1]) // 2]
    extra = [i for i in pattern_ids(col, row)[1] if i != hit_id][0]
    records, t0 = case6_records(base, extra)
    trace = run_model(records, FIND_THRESHOLD=3)
    assert selections(trace) == found
    assert int(trace.votes[base + 6, col, row]) == 3
    assert int(trace.votes[base + 7, col, row]) == 4
    assert int(trace.votes[base + 8, col, row]) == 3 and bool(trace.over[base + 8, col, row])
    assert not trace.sel_valid[base + 7:].any()
    (candidate,) = trace.candidates
    assert candidate.find_slot == base + 6
    assert candidate.t0 == t0
    assert candidate.event_slot == base
    assert candidate.status == model.ADMITTED


def boundary_tracks(spacing: int) -> list[tuple]:
    """Single tracks across the four quadrant boundaries in quarter-column steps from two
    columns below to two above, at curvatures -0.006, 0 and +0.006 cm^-1 and at the centres
    of rows 1 and 9 (design review DR-6)."""
    tracks = []
    for boundary in (0, 32, 64, 96):
        for step in range(-8, 9):
            for omega in (-0.006, 0.0, 0.006, row_centre(1), row_centre(9)):
                position = boundary + step / 4.0
                event_slot = spacing * len(tracks) + 2
                tracks.append(track_params(column_centre(position), omega, event_slot))
    return tracks


@pytest.fixture(scope="module")
def boundary_sweep() -> tuple[list[tuple], "model.Trace", int]:
    """The DR-6 sweep run, one noise-free track every 30 slots."""
    spacing = 30
    tracks = boundary_tracks(spacing)
    run = generator.generate_tracks(spacing * len(tracks) + 60, "empty", 61, tracks,
                                    efficiency=1.0)
    return tracks, run_model(run.records), spacing


def boundary_problems(sweep, skip_exact_edge: bool) -> list:
    """Sweep tracks without exactly one selection, or reported by a non-owner."""
    tracks, trace, spacing = sweep
    problems = []
    for k, track in enumerate(tracks):
        phi_ref = track[5] - math.asin(ref.R_REF * track[6] / 2.0)
        position = phi_ref * 128.0 / (2.0 * math.pi)
        if skip_exact_edge and abs(position - round(position)) < 1e-9:
            continue
        mine = [c for c in trace.candidates if spacing * k <= c.find_slot < spacing * (k + 1)]
        if len(mine) != 1 or mine[0].quadrant != mine[0].col // 32:
            problems.append((round(position, 2), track[6],
                             [(c.quadrant, c.col, c.row, c.find_slot) for c in mine]))
    return problems


def test_dr6_boundary_sweep_off_edges(boundary_sweep) -> None:
    """DR-6: single noise-free tracks swept across all four quadrant boundaries in
    quarter-column steps give exactly one candidate each, reported by the quadrant owning its
    column, and the two-track bit is never set (Specification, sections 4.3 and 4.9). Tracks
    whose azimuth falls exactly on a column edge are left to the next test.

    Seen to fail once with the column spread of hold_in removed in a monkeypatched
    model.select_and_hold (near = previous): boundary tracks were then reported twice.
    """
    assert not boundary_problems(boundary_sweep, skip_exact_edge=True)
    assert not boundary_sweep[1].decision[:, 1].any()


def test_dr6_boundary_sweep_all(boundary_sweep) -> None:
    """DR-6 including tracks exactly on a column edge: exactly one candidate each and the
    two-track bit never set (Specification, sections 4.3 and 4.9).

    Failed on the first specification (two local peaks astride the column-96 edge in one find
    slot); passes since the same-slot boundary rule of section 4.3.
    """
    problems = boundary_problems(boundary_sweep, skip_exact_edge=False)
    assert not problems and not boundary_sweep[1].decision[:, 1].any(), problems


def test_dr3_t0_is_fastest_voted_axial_hit(nominal) -> None:
    """DR-3: every candidate's t0 equals the smallest hit time of the axial records that
    voted, recomputed here from the raw records with the lookup-visibility rule, and
    e = t0 >> 5 (Specification, sections 4.2 and 4.4).

    Seen to fail once with the lookup cycle j of model._event_time replaced by 4 (later
    lanes of the newest slot made visible).
    """
    run, trace = nominal
    visibility = Visibility(run.records)
    assert len(trace.candidates) > 100
    for c in trace.candidates:
        t0 = expected_t0(visibility, c.col, c.row, c.find_slot)
        assert c.t0 == t0, (c.find_slot, c.quadrant, c.col, c.row)
        assert c.event_slot == t0 >> 5


def test_dr3_clean_track_t0(clean_tracks) -> None:
    """DR-3 on noise-free single tracks: t0 is the fastest of the track's axial hits that lie
    in the selected cell's pattern and in the vote window of the find slot, at least three such
    hits exist, and e = t0 >> 5 (Specification, section 4.4).

    Seen to fail once with model._event_time taking the largest hit time.
    """
    run, trace, spacing = clean_tracks
    checked = 0
    for track, mine, n_axial in per_track(run, trace, spacing):
        for c in mine:
            ids = pattern_ids(c.col, c.row)
            voted = [32 * s.data_slot + s.fine for s in track.segments
                     if s.superlayer in AXIAL
                     and s.seg_id in ids[AXIAL.index(s.superlayer)]
                     and c.find_slot - D + 1 <= s.data_slot <= c.find_slot]
            assert len(voted) >= 3
            assert c.t0 == min(voted)
            assert c.event_slot == c.t0 >> 5
            checked += 1
    assert checked > 200


def test_builder_inputs_bit_exact(nominal) -> None:
    """Every built candidate's 12 inputs recomputed here from the raw records: ids
    k_c-7..k_c+7 read in cycle j mod 5 of slot e+18+j div 5, match -256 <= t-t0 < 256,
    nearest id then smaller offset, x = 2(t-t0), 64(k-k_c)+16 lrs, ALPHA (section 4.5).

    Seen to fail once with model.LR_SCALE monkeypatched to 8.
    """
    run, trace = nominal
    visibility = Visibility(run.records)
    built = [c for c in trace.candidates if c.built]
    assert len(built) > 50
    for c in built:
        expected = expected_inputs(visibility, c.col, c.row, c.t0, c.event_slot)
        assert [int(v) for v in c.x] == expected, (c.event_slot, c.quadrant)


@pytest.mark.parametrize("occupancy", ["nominal", "saturated"])
def test_occupancy_input_bit_exact(occupancy: str) -> None:
    """x[12] of every built candidate recomputed from the raw records: the matches among the
    60 stereo lookups, 8m - 240, in -240..240; the upgrade image's thirteen inputs are the
    twelve with x[12] appended (Specification, section 4.5).

    Seen to fail once with model.OCCUPANCY_SCALE monkeypatched to 4, and once with the
    match rule's lr test removed from model.match_time (empty entries counted).
    """
    run = generator.generate(400, occupancy, 9002)
    trace = model.TriggerModel(model.ModelParams()).find(run.records)
    visibility = Visibility(run.records)
    built = [c for c in trace.candidates if c.built]
    assert len(built) > 30
    values = set()
    for c in built:
        expected = expected_occupancy(visibility, c.col, c.row, c.t0, c.event_slot)
        assert c.occupancy == expected, (c.event_slot, c.quadrant)
        assert -240 <= c.occupancy <= 240
        assert [int(v) for v in c.inputs(13)] == [int(v) for v in c.x] + [expected]
        values.add(expected)
    assert len(values) > 5


def test_case2_stereo_hit_before_t0() -> None:
    """Second-review case 2: a stereo hit faster than the fastest axial hit is taken, with a
    negative drift-time input (Specification, section 4.5). The stereo record is placed on the
    k_c of the cell that the axial hits alone select.

    Seen to fail once with the match window of model.build_inputs starting at t0.
    """
    base = 20
    ids = pattern_ids(70, 4)
    records = empty_records(base + 60)
    for a, sl in enumerate(AXIAL):
        add_record(records, sl, base + 1, ids[a][len(ids[a]) // 2], 20 + a)
    (first,) = [c for c in run_model(records).candidates if c.built]
    k_c = int(g.builder_center_table()[first.col, first.row, 0])
    add_record(records, 1, base, k_c, 5, lr=LEFT)
    (c,) = [c for c in run_model(records).candidates if c.built]
    assert (c.col, c.row) == (first.col, first.row)
    assert c.t0 == 32 * (base + 1) + 20
    delta_t = 32 * base + 5 - c.t0
    assert delta_t < 0
    assert int(c.x[0]) == 2 * delta_t
    assert int(c.x[1]) == -16


def test_dr4_stereo_segments_present_at_build() -> None:
    """DR-4: on noise-free vertex tracks every true stereo segment inside the builder's id
    range is in the store when the builder reads it (Specification, section 4.5).

    Segments outside k_c +- 7 of the selected cell are counted, not failed (the selection can
    sit rows away from the track's own cell, section 4.3), and must stay below 1%.
    Seen to fail once with model.g.BUILD_DELAY monkeypatched to 12.
    """
    rng = np.random.default_rng(51)
    spacing, tracks = 30, []
    for k in range(150):
        cos_theta = rng.uniform(math.cos(math.radians(145)), math.cos(math.radians(35)))
        omega = float(rng.choice((-1.0, 1.0)) * rng.uniform(0.2, 2.0) * 0.0045)
        tracks.append((spacing * k + 2, generator.KIND_VERTEX, float(rng.normal(0, 1)), 0.0,
                       math.acos(cos_theta), float(rng.uniform(0, 2 * math.pi)), omega))
    run = generator.generate_tracks(spacing * 150 + 40, "empty", 52, tracks, efficiency=1.0)
    trace = run_model(run.records)
    centres = g.builder_center_table()
    present = missing = outside = 0
    for k, track in enumerate(run.truth):
        mine = [c for c in trace.candidates
                if c.built and spacing * k <= c.find_slot < spacing * (k + 1)]
        for c in mine:
            for segment in track.segments:
                if segment.superlayer not in STEREO:
                    continue
                i = STEREO.index(segment.superlayer)
                n = ref.CELLS[segment.superlayer]
                j = (segment.seg_id - int(centres[c.col, c.row, i]) + 7) % n
                if j > 14:
                    outside += 1
                    continue
                entry = int(c.build_entries[i, j])
                wanted = model.pack_entry(segment.data_slot, segment.fine, segment.lr,
                                          segment.prio)
                if entry == wanted:
                    present += 1
                else:
                    missing += 1
    assert present > 300
    assert missing == 0
    assert outside < present // 100


def two_track_events(count: int, spacing: int, seed: int) -> list[tuple]:
    """Pairs of vertex tracks from one collision in opposite quadrants, random drift times
    (random azimuth within the quadrant), theta 90 degrees."""
    rng = np.random.default_rng(seed)
    tracks = []
    for k in range(count):
        e = spacing * k + 2
        q = int(rng.integers(4))
        for quadrant in (q, (q + 2) % 4):
            position = 32 * quadrant + float(rng.uniform(4, 28))
            tracks.append(track_params(column_centre(position), float(rng.uniform(-0.008, 0.008)),
                                       e, z0=float(rng.normal(0, 1))))
    return tracks


def test_dr5_two_track_multiplicity_event_addressed() -> None:
    """DR-5: two vertex tracks of one collision in opposite quadrants, random drift times:
    when both pass, the two-track bit is set in the frame of the later candidate's event slot
    if the two event slots are within W_MULT (reset value 3, section 8.1), and every
    candidate's bits appear in the frame sent exactly 40 slots after its event slot
    (Specification, sections 4.9 and 5).

    Seen to fail once with the multiplicity window of model.decide shortened to [e, e].
    """
    spacing, count = 30, 120
    run = generator.generate_tracks(spacing * count + 60, "empty", 71,
                                    two_track_events(count, spacing, 70), efficiency=1.0)
    w_mult = model.ModelParams().W_MULT
    assert w_mult == 3
    trace = run_model(run.records, Z_CUT=512)
    set_bits = 0
    for k in range(count):
        mine = [c for c in trace.candidates
                if c.built and spacing * k <= c.find_slot < spacing * (k + 1)]
        assert len(mine) == 2
        slots = sorted(c.event_slot for c in mine)
        later = slots[1]
        expected = int(slots[1] - slots[0] <= model.ModelParams().W_MULT)
        assert int(trace.decision[later, 1]) == expected
        set_bits += expected
        for c in mine:
            fv = frames.unpack_f(trace.F[c.event_slot + 40])
            assert fv.vertex == 1 and fv.event_mod16 == c.event_slot % 16
            assert fv.summaries[c.quadrant] & 1
    assert set_bits > count // 2


@pytest.mark.xfail(strict=True, reason=(
    "Specification, section 4.4: e = t0 >> 5 follows the fastest axial drift time (0..300 ns), "
    "so two tracks of one collision get event slots up to 7 apart; with W_MULT = 3 the "
    "two-track bit misses part of the two-track events and the frame's offset from the "
    "collision varies with the drift time"))
def test_dr5_two_track_bit_against_truth() -> None:
    """DR-5 against truth: for every two-track collision whose two tracks both pass, the
    two-track bit is set in some frame of the collision, and the vertex bit of every track
    leaves at a constant offset from the true collision slot (Specification, section 4.9).

    Fails on the model as specified; the measured miss fraction is in the assertion message.
    """
    spacing, count = 30, 120
    run = generator.generate_tracks(spacing * count + 60, "empty", 71,
                                    two_track_events(count, spacing, 70), efficiency=1.0)
    trace = run_model(run.records, Z_CUT=512)
    missed, offsets = 0, set()
    for k in range(count):
        mine = [c for c in trace.candidates
                if c.built and spacing * k <= c.find_slot < spacing * (k + 1)]
        collision = spacing * k + 2
        if not any(trace.decision[c.event_slot, 1] for c in mine):
            missed += 1
        offsets.update(c.event_slot + 40 - collision for c in mine)
    assert missed == 0 and len(offsets) == 1, (missed, count, sorted(offsets))


def test_busy_rule_crafted() -> None:
    """Busy rule: a second candidate of the same quadrant with |e - e'| < 8 is dropped and
    counted; at |e - e'| = 8 both are admitted (Specification, section 4.4).

    Seen to fail once with geometry.ENGINE_SPACING monkeypatched to 7.
    """
    for gap, admitted in ((3, 1), (7, 1), (8, 2), (12, 2)):
        tracks = [track_params(column_centre(36.5), row_centre(5), 10),
                  track_params(column_centre(50.5), row_centre(5), 10 + gap)]
        run = generator.generate_tracks(80, "empty", 81, tracks, efficiency=1.0)
        trace = run_model(run.records)
        statuses = [c.status for c in trace.candidates]
        assert len(statuses) == 2, statuses
        assert statuses.count(model.ADMITTED) == admitted
        busy = 2 - admitted
        assert int(trace.drops[1, 0]) == busy and trace.drops.sum() == busy
        if busy:
            assert statuses[1] == model.DROP_BUSY


def test_busy_rule_replayed(nominal) -> None:
    """Admission replayed from the candidate list of a nominal run: a candidate is dropped as
    busy exactly when an earlier admitted candidate of its quadrant is within 8 event slots;
    the drop counters equal the drops; late and no_t0 stay zero (Specification, section 4.4).

    Seen to fail once with the busy comparison made against the find slot instead of e.
    """
    _, trace = nominal
    admitted: dict[int, list[int]] = {q: [] for q in range(4)}
    busy = np.zeros(4, dtype=np.int64)
    for c in trace.candidates:
        is_busy = any(abs(c.event_slot - e) < 8 for e in admitted[c.quadrant])
        if is_busy:
            assert c.status == model.DROP_BUSY
            busy[c.quadrant] += 1
        else:
            assert c.status == model.ADMITTED
            admitted[c.quadrant].append(c.event_slot)
    assert busy.sum() > 0
    assert np.array_equal(trace.drops[:, 0], busy)
    assert not trace.drops[:, 1:].any()


@pytest.mark.parametrize("upgrade", [False, True])
def test_decision_bits_recomputed(nominal, upgrade: bool) -> None:
    """Decision bits and F of every slot recomputed here from the candidates: z0 and score
    by the loop networks of tests/reference.py on the built inputs, pass = |z0| <= Z_CUT (and
    score >= S_CUT in the upgrade image), bit 1 over event slots [e - W_MULT, e], summaries,
    e mod 16, image bit, sent in slot e + 40 (Specification, sections 1.5, 4.7-4.10).
    Two register sets: a tight cut, and every candidate passing with W_MULT = 3.

    The upgrade image runs its 13-input networks on x[0..11] and x[12], and sets bit 3 for
    one in every LOW_PRESCALE event slots with a candidate of |z0| <= Z_LOW and score >= S_LOW.

    Seen to fail once with the |z0| <= Z_CUT comparison made strict in model.decide.
    """
    run, _ = nominal
    fit, cls = network.load_image_weights(upgrade)
    count = 13 if upgrade else 12
    params = model.ModelParams()

    def listed(array):
        return [[int(v) for v in row] for row in array] if array.ndim == 2 else \
            [int(v) for v in array]

    outputs: dict[tuple, tuple[int, int, int]] = {}
    for z_cut, w_mult, s_cut in ((100, 2, 128), (512, 3, 60)):
        trace = run_model(run.records, Z_CUT=z_cut, W_MULT=w_mult, S_CUT=s_cut,
                          upgrade=upgrade)
        per_slot: dict[int, list] = {}
        for c in trace.candidates:
            if not c.built:
                continue
            key = (tuple(int(v) for v in c.inputs(count)), c.page)
            if key not in outputs:
                x, page = list(key[0]), c.page
                z0, theta = ref.fitter_reference(
                    x, listed(fit.W1[page]), listed(fit.W2[page]), listed(fit.W3[page]),
                    listed(fit.ACT1[page]), listed(fit.ACT2[page]))
                score = ref.classifier_reference(
                    x, listed(cls.W1[page]), listed(cls.W2[page]), listed(cls.W3[page]),
                    listed(cls.CACT1[page]), listed(cls.CACT2[page]))
                outputs[key] = (z0, theta, score)
            z0, theta, score = outputs[key]
            score = score if upgrade else 0
            ungated = abs(z0) <= z_cut
            passed = ungated and (not upgrade or score >= s_cut)
            per_slot.setdefault(c.event_slot, []).append((c.quadrant, z0, theta, score,
                                                          ungated, passed))
        counts = np.zeros(3, dtype=np.int64)
        conditions = 0
        low_bits = 0
        for e in range(trace.n_slots - 40):
            cands = per_slot.get(e, [])
            vertex = int(any(p for *_, p in cands))
            ungated = int(any(u for *_, u, _ in cands))
            passing = sum(int(p) for s in range(e - w_mult, e + 1)
                          for *_, p in per_slot.get(s, []))
            two = int(vertex and passing >= 2)
            low = upgrade and any(abs(z0) <= params.Z_LOW and score >= params.S_LOW
                                  for _, z0, _, score, _, _ in cands)
            conditions += int(low)
            bit3 = int(low and conditions % params.LOW_PRESCALE == 0)
            low_bits += bit3
            summaries = [0, 0, 0, 0]
            for q, z0, theta, score, _, passed in cands:
                summaries[q] = ref.quadrant_summary(1, int(passed), z0, theta, score)
            expected = ref.field_vector((vertex, two, ungated), int(upgrade), e, summaries)
            expected |= bit3 << 3
            assert tuple(int(v) for v in trace.decision[e]) == (vertex, two, ungated), e
            assert trace.F[e + 40] == expected, e
            assert (int(trace.low_conditions[e]), int(trace.low_bits[e])) == (conditions, low_bits)
            counts += (vertex, two, ungated)
        assert counts[0] > 10 and counts[2] > 10
        if z_cut == 512:
            assert counts[1] > 0
        if upgrade:
            assert low_bits > 3


def independent_finder(records: np.ndarray, threshold: int) -> tuple:
    """Hit maps, votes, peaks, hold and selections by loops (Specification, sections 4.2,
    4.3). Returns (votes, peaks, holds, selections) with selections as (f, q, col, row)."""
    n_slots = records.shape[0]
    table = PATTERNS
    hits: dict[int, list[set]] = {sl: [set() for _ in range(n_slots)] for sl in AXIAL}
    slots, links, lanes = np.nonzero((records >> 17) & 1)
    for s, link, lane in zip(slots, links, lanes):
        sl = LINK_OF_SL.index(int(link))
        if sl in AXIAL:
            hits[sl][int(s)].add((int(records[s, link, lane]) >> 8) & 0x1FF)
    votes = np.zeros((n_slots, 128, 11), dtype=np.int64)
    peaks = np.zeros((n_slots, 128, 11), dtype=bool)
    holds = np.zeros((n_slots, 128, 11), dtype=bool)
    found = []
    previous_hold = np.zeros((128, 11), dtype=bool)
    for f in range(n_slots):
        maps = {sl: set().union(*hits[sl][max(f - D + 1, 0):f + 1]) for sl in AXIAL}
        for col in range(128):
            for row in range(11):
                for a, sl in enumerate(AXIAL):
                    lo, width = int(table[col, row, a, 0]), int(table[col, row, a, 1])
                    if any((lo + j) % ref.CELLS[sl] in maps[sl] for j in range(width)):
                        votes[f, col, row] += 1
        over = votes[f] >= threshold
        level = np.maximum(votes[f] - 2, 0)

        def is_peak(col: int, row: int) -> bool:
            if not over[col, row]:
                return False
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    if (dc, dr) == (0, 0) or not 0 <= row + dr < 11:
                        continue
                    other = level[(col + dc) % 128, row + dr]
                    before = dc < 0 or (dc == 0 and dr < 0)
                    if before and not level[col, row] > other:
                        return False
                    if not before and not level[col, row] >= other:
                        return False
            return True

        hold_in = np.zeros((128, 11), dtype=bool)
        for col in range(128):
            for row in range(11):
                if over[col, row]:
                    hold_in[col, row] = any(
                        previous_hold[(col + dc) % 128, row + dr]
                        for dc in (-1, 0, 1) for dr in (-1, 0, 1) if 0 <= row + dr < 11)
        selected = []
        for q in range(4):
            for col in range(32 * q, 32 * q + 32):
                hit = [row for row in range(11) if is_peak(col, row) and not hold_in[col, row]]
                if hit:
                    selected.append((f, q, col, hit[0]))
                    break
        # same-slot boundary rule: quadrant q drops a selection within the hold box of the
        # selection of quadrant q - 1 (modulo 4)
        by_quadrant = {q: (c, w) for _, q, c, w in selected}
        for sel in selected:
            _, q, col, row = sel
            before = by_quadrant.get((q - 1) % 4)
            if before is not None:
                gap = (col - before[0]) % 128
                if min(gap, 128 - gap) <= 2 and abs(row - before[1]) <= 2:
                    continue
            found.append(sel)
        hold = hold_in.copy()
        for col_sel, row_sel in [(c, w) for _, _, c, w in selected]:
            for dc in range(-2, 3):
                for dr in range(-2, 3):
                    col, row = (col_sel + dc) % 128, row_sel + dr
                    if 0 <= row < 11 and over[col, row]:
                        hold[col, row] = True
        previous_hold = hold
        holds[f] = hold
        for col in range(128):
            for row in range(11):
                peaks[f, col, row] = is_peak(col, row)
    return votes, peaks, holds, found


def test_finder_against_loop_reading() -> None:
    """Votes, peak flags and hold flags of every cell and every finder selection of a busy
    short run (same-slot boundary rule included) equal a loop
    implementation of the hit map, votes, peak rule, hold and per-quadrant first-peak selection
    (Specification, sections 4.2 and 4.3), at thresholds 3 and 2.

    Seen to fail once with the peak rule's 'before' neighbours compared with >= in
    model.hough_peaks.
    """
    run = generator.generate(90, "nominal", 99, track_rate=0.5)
    for threshold in (3, 2):
        votes, peaks, holds, found = independent_finder(run.records, threshold)
        trace = run_model(run.records, FIND_THRESHOLD=threshold)
        assert np.array_equal(trace.votes.astype(np.int64), votes)
        assert np.array_equal(trace.peak, peaks)
        assert np.array_equal(trace.hold, holds)
        assert selections(trace) == found
        assert len(found) > 5


def test_page_switch_by_event_slot(nominal) -> None:
    """Weight page per candidate: (e - PAGE_SWITCH_SLOT) mod 2^16 < 2^15 uses the new page,
    with e a local slot (model slot + 1024), and the fitter runs on that page
    (Specification, sections 7.2 and 8.3).

    A switch slot 20000 slots ahead (modulo 2^16) keeps every candidate on the old page.
    Seen to fail once with the switch slot compared with the model slot instead of the local
    slot in model.ModelParams.page_of.
    """
    run, _ = nominal
    switch_model_slot = 600
    trace = run_model(run.records, PAGE_SWITCH_SLOT=1024 + switch_model_slot)
    built = [c for c in trace.candidates if c.built]
    assert any(c.event_slot < switch_model_slot for c in built)
    assert any(c.event_slot >= switch_model_slot for c in built)
    for c in built:
        assert c.page == int(c.event_slot >= switch_model_slot), c.event_slot
    fit, _ = network.load_default_weights()
    x = np.stack([c.x for c in built])
    pages = np.array([c.page for c in built])
    z0, theta = network.fitter_forward(x, fit, pages)
    assert [c.z0 for c in built] == [int(v) for v in z0]
    wrapped = run_model(run.records, PAGE_SWITCH_SLOT=(1024 + switch_model_slot + 20000) % 65536)
    assert all(c.page == 0 for c in wrapped.candidates if c.built)


def test_threshold_load_at_apply_slot(nominal) -> None:
    """A load at local slot S is in effect from phase 1 of S: the finder takes FIND_THRESHOLD at
    phase 0 of f + 6, the decision Z_CUT at phase 0 of e + 35 and W_MULT at phase 2 of e + 36
    (Specification, sections 4.3, 4.9 and 8.1). Far from S the run equals a run with the old
    values before and one with the new values after.
    """
    run, base = nominal
    apply_model_slot = 600
    apply_slot = 1024 + apply_model_slot
    new = {"FIND_THRESHOLD": 4, "Z_CUT": 20, "W_MULT": 1}
    params = model.ModelParams(loads=((apply_slot, new),))
    assert params.value_at("Z_CUT", apply_slot, 0) == model.ModelParams().Z_CUT
    assert params.value_at("Z_CUT", apply_slot, 1) == 20
    assert params.value_at("S_CUT", apply_slot + 5, 0) == model.ModelParams().s_cut()
    loaded = model.TriggerModel(params).run(run.records)
    after = run_model(run.records, **new)
    finds = np.arange(run.records.shape[0])
    old_finds = 1024 + finds + 6 <= apply_slot
    assert np.array_equal(loaded.over[old_finds], base.over[old_finds])
    assert np.array_equal(loaded.over[~old_finds], after.over[~old_finds])
    margin = 64
    early = slice(0, apply_model_slot - margin)
    late = slice(apply_model_slot + margin, run.records.shape[0] - margin)
    assert np.array_equal(loaded.decision[early], base.decision[early])
    assert np.array_equal(loaded.decision[late], after.decision[late])
    assert not np.array_equal(base.decision[late], after.decision[late])


def test_dr14_occupancy_not_a_function_of_the_twelve_inputs() -> None:
    """Design review DR-14: x[12] carries information that x[0..11] do not (section 4.5).

    A crafted pair: the same track with and without one more matching stereo record beside the
    chosen one gives equal x[0..11] and x[12] 8 apart. On the first ten test runs the number of
    superlayers with a match, which the twelve inputs fix (the review's failing case), leaves
    x[12] spread over many values.

    Seen to fail once with model.stereo_occupancy counting only the chosen matches.
    """
    base = 20
    ids = pattern_ids(70, 4)
    records = empty_records(base + 60)
    for a, sl in enumerate(AXIAL):
        add_record(records, sl, base + 1, ids[a][len(ids[a]) // 2], 20 + a)
    (first,) = [c for c in run_model(records).candidates if c.built]
    k_c = int(g.builder_center_table()[first.col, first.row, 0])
    add_record(records, 1, base + 2, k_c, 5)
    (one,) = [c for c in run_model(records).candidates if c.built]
    add_record(records, 1, base + 3, (k_c + 5) % ref.CELLS[1], 9, lr=LEFT)
    (two,) = [c for c in run_model(records).candidates if c.built]
    assert [int(v) for v in one.x] == [int(v) for v in two.x]
    assert int(one.x[1]) == 16
    assert (one.occupancy, two.occupancy) == (8 - 240, 16 - 240)

    from krump import seeds
    spread: dict[int, set[int]] = {}
    inputs: dict[tuple[int, ...], set[int]] = {}
    for seed in list(seeds.TEST_SEEDS)[:10]:
        built = model.features(generator.generate(2000, "nominal", seed))
        for x, occupancy in zip(built.X, built.occupancy):
            matched = int(np.count_nonzero(x[1::3]))
            spread.setdefault(matched, set()).add(int(occupancy))
            inputs.setdefault(tuple(int(v) for v in x), set()).add(int(occupancy))
    print("DR-14: x[12] values per count of superlayers with a match:",
          {k: len(v) for k, v in sorted(spread.items())},
          "; equal x[0..11] with different x[12]:", sum(len(v) > 1 for v in inputs.values()))
    for matched in (1, 2, 3, 4):
        assert len(spread[matched]) >= 4, matched


# Low-threshold prescale (Specification, section 4.9)

def reference_prescale(lows: list[bool], prescales: list[int], runs: list[bool] | None = None,
                       resets: list[bool] | None = None) -> list[tuple[int, int, int, int]]:
    """(bit 3, n, LOW_CONDITIONS, LOW_BITS) after each update, read from section 4.9.

    n counts the condition slots and bit 3 is set when it reaches P, which starts it again. P = 0
    holds n at 0, so does the state out of run, and a clk125 reset clears n and both counters.
    A P that differs from the one taken for the slot before takes n as 0.
    """
    runs = runs or [True] * len(lows)
    resets = resets or [False] * len(lows)
    n = conditions = bits = 0
    before = None
    out = []
    for low, p, running, reset in zip(lows, prescales, runs, resets):
        bit = 0
        if reset:
            n = conditions = bits = 0
            before = None
            out.append((bit, n, conditions, bits))
            continue
        if before is not None and p != before:
            n = 0
        before = p
        if not running or p == 0:
            n = 0
        if running and low:
            conditions = (conditions + 1) % 2 ** 32
            if p != 0:
                n += 1
                if n == p:
                    bit, n = 1, 0
                    bits = (bits + 1) % 2 ** 32
        out.append((bit, n, conditions, bits))
    return out


def low_stream(n_slots: int, seed: int, rate: float = 0.5) -> tuple[list["model.Result"], list[bool]]:
    """Engine results at random event slots: a low candidate (z0 0, score 255) or none."""
    rng = np.random.default_rng(seed)
    lows = [bool(v) for v in rng.random(n_slots) < rate]
    results = [model.Result(int(rng.integers(4)), e, 0, 0, 255) for e in range(n_slots) if lows[e]]
    return results, lows


def decided(results: list, n_slots: int, **params) -> "model.Decision":
    """Upgrade decision of a result stream with register values."""
    return model.decide_all(results, n_slots, model.ModelParams(upgrade=True, **params))


@pytest.mark.parametrize("prescale", [0, 1, 2, 3, 8, 1000, 65535])
def test_prescale_constant(prescale: int) -> None:
    """With LOW_PRESCALE constant from the first slot of the run, bit 3 flags exactly the k-th
    condition slots with k a multiple of P (none for P = 0), n is 0 at the start, and
    LOW_CONDITIONS and LOW_BITS count condition slots and bits; F carries bit 3.

    Seen to fail once with the count compared against P - 1 in model.Prescale.update.
    """
    n_slots = 1200
    results, lows = low_stream(n_slots, 31 + prescale)
    outcome = decided(results, n_slots, LOW_PRESCALE=prescale)
    expected = reference_prescale(lows, [prescale] * n_slots)
    conditions = np.cumsum(lows)
    for e in range(n_slots):
        got = (int(outcome.low_bit[e]), int(outcome.low_count[e]), int(outcome.low_conditions[e]),
               int(outcome.low_bits[e]))
        assert got == expected[e], e
        assert bool(outcome.low[e]) == lows[e]
        multiple = prescale != 0 and lows[e] and conditions[e] % prescale == 0
        assert got[0] == int(multiple), e
        if e < n_slots - 40:
            assert (outcome.F[e + 40] >> 3) & 1 == got[0]
    assert int(outcome.low_bits[-1]) == (conditions[-1] // prescale if prescale else 0)
    if prescale in (1, 2):
        assert int(outcome.low_bits[-1]) > 100


def test_prescale_change_restarts_at_the_load() -> None:
    """A load that changes LOW_PRESCALE in local slot S restarts the count with event slot
    S - 35, where the new value is taken in phase 1 of S; Z_LOW and S_LOW of the same load are
    taken in phase 0 of S, so they change one event slot later (sections 4.9 and 8.1). A load
    of the same value restarts nothing.

    Seen to fail once with THRESHOLD_TAKEN of LOW_PRESCALE at phase 0.
    """
    n_slots = 900
    results, lows = low_stream(n_slots, 41)
    change = 400
    apply_slot = model.local(change) + 35
    params = model.ModelParams(upgrade=True, loads=((apply_slot, {"LOW_PRESCALE": 5, "Z_LOW": 7}),))
    assert params.taken("LOW_PRESCALE", model.local(change)) == 5
    assert params.taken("LOW_PRESCALE", model.local(change - 1)) == 8
    assert params.taken("Z_LOW", model.local(change)) == 120
    assert params.taken("Z_LOW", model.local(change + 1)) == 7
    outcome = model.decide_all(results, n_slots, params)
    expected = reference_prescale(lows, [8] * change + [5] * (n_slots - change))
    got = [(int(outcome.low_bit[e]), int(outcome.low_count[e]), int(outcome.low_conditions[e]),
            int(outcome.low_bits[e])) for e in range(n_slots)]
    assert got == expected
    assert int(outcome.low_count[change - 1]) != 0, "the change must cut a count"
    assert int(outcome.low_count[change]) == int(lows[change])

    same = model.ModelParams(upgrade=True, loads=((apply_slot, {"LOW_PRESCALE": 8}),))
    unchanged = model.decide_all(results, n_slots, same)
    plain = decided(results, n_slots)
    assert np.array_equal(unchanged.low_bit, plain.low_bit)


def test_prescale_recovery_reset_and_wrap() -> None:
    """n starts at 0 in every run state: after a recovery (clk125 reset, then out of run) the
    count and both counters start from 0; with run low alone n is held at 0 and the counters
    keep their values; the counters wrap modulo 2^32 (section 4.9).

    Seen to fail once with model.Prescale.update leaving n unchanged out of run.
    """
    rng = np.random.default_rng(51)
    slots = 600
    lows = [bool(v) for v in rng.random(slots) < 0.6]
    prescales = [3] * slots
    runs = [True] * slots
    resets = [False] * slots
    for e in range(200, 260):
        runs[e] = False
    resets[400] = True
    for e in range(401, 450):
        runs[e] = False
    expected = reference_prescale(lows, prescales, runs, resets)
    state = model.Prescale()
    got = []
    for e in range(slots):
        bit = state.update(lows[e], prescales[e], runs[e], resets[e])
        got.append((bit, state.count, state.conditions, state.bits))
    assert got == expected
    assert got[199][1] != 0 or got[198][1] != 0
    assert all(row[1] == 0 for row in got[200:260])
    assert got[259][2] == got[199][2] and got[259][3] == got[199][3]
    assert got[400] == (0, 0, 0, 0)
    first = next(e for e in range(450, slots) if lows[e])
    assert got[first][1] == 1 and got[first][2] == 1

    wrap = model.Prescale(conditions=2 ** 32 - 2, bits=2 ** 32 - 1)
    for _ in range(3):
        wrap.update(True, 1)
    assert (wrap.conditions, wrap.bits) == (1, 2)


def test_low_condition_edges_and_shipping() -> None:
    """low(e) holds for |z0| = Z_LOW and score = S_LOW, of either sign of z0, and not for
    Z_LOW + 1 or S_LOW - 1; the shipping image never sets bit 3 and counts nothing
    (Specification, sections 1.5 and 4.9).

    Seen to fail once with the score comparison made strict in model.decide_all.
    """
    z_low, s_low = 120, 32
    cases = [(z_low, s_low, True), (-z_low, s_low, True), (z_low + 1, s_low, False),
             (-z_low - 1, 255, False), (0, s_low - 1, False), (5, 255, True)]
    results = [model.Result(0, 10 * k, z0, 0, score) for k, (z0, score, _) in enumerate(cases)]
    outcome = decided(results, 200, LOW_PRESCALE=1)
    for k, (_, _, low) in enumerate(cases):
        assert bool(outcome.low[10 * k]) == low, cases[k]
        assert int(outcome.low_bit[10 * k]) == int(low)
    assert outcome.low_flags == [c[2] for c in cases]
    shipping = model.decide_all(results, 200, model.ModelParams(LOW_PRESCALE=1))
    assert not shipping.low.any() and not shipping.low_bits.any()
    assert all((f >> 3) & 1 == 0 for f in shipping.F)
