"""Toy chamber generator against the specification (Specification, sections 2.1-2.4)."""

from __future__ import annotations

import math

import numpy as np
import pytest

import reference as ref
from krump import frames, generator
from krump import geometry as g

SLOTS = 1500


@pytest.fixture(scope="module")
def nominal_run() -> "generator.Run":
    """A nominal-occupancy run of the default track mix."""
    return generator.generate(SLOTS, "nominal", 4242)


def fields(records: np.ndarray) -> dict[str, np.ndarray]:
    """Record fields decoded here by the bit positions of Specification, section 1.2."""
    r = records.astype(np.int64)
    return {"valid": (r >> 17) & 1, "id": (r >> 8) & 0x1FF, "fine": (r >> 3) & 0x1F,
            "lr": (r >> 1) & 3, "prio": r & 1}


def test_deterministic_per_seed() -> None:
    """Same seed, same run; another seed, another run (Specification, section 2.4).

    Seen to fail once with generator.generate monkeypatched to draw from a clock-derived seed.
    """
    a = generator.generate(400, "nominal", 77)
    b = generator.generate(400, "nominal", 77)
    c = generator.generate(400, "nominal", 78)
    assert np.array_equal(a.records, b.records)
    assert np.array_equal(a.source, b.source)
    assert np.array_equal(a.timing, b.timing)
    assert [(t.event_slot, t.z0, t.phi0, t.omega, len(t.segments)) for t in a.truth] == \
        [(t.event_slot, t.z0, t.phi0, t.omega, len(t.segments)) for t in b.truth]
    assert not np.array_equal(a.records, c.records)


def test_drift_below_d_slots(nominal_run: "generator.Run") -> None:
    """Every drift time is below D*40 ns = 320 ns (at most T_MAX = 300 ns) and every segment
    lies in data slots e .. e+7 of its collision (Specification, sections 2.2 and 4.5).

    Seen to fail once with generator.g.T_MAX_NS monkeypatched to 340.
    """
    drifts = []
    for track in nominal_run.truth:
        for segment in track.segments:
            drifts.append(segment.drift_ns)
            assert 0 <= segment.drift_ns <= 300.0
            assert 0 <= segment.data_slot - track.event_slot <= g.D - 1
            t = 32 * segment.data_slot + segment.fine
            assert t == 32 * track.event_slot + math.floor(segment.drift_ns / 1.25)
    assert max(drifts) < 320.0
    assert max(drifts) > 250.0


def test_segments_recomputed_from_helix(nominal_run: "generator.Run") -> None:
    """Wire id, left/right and drift of every track segment recomputed here from the truth
    helix by Specification, sections 2.2 and 2.3 (phi_t = phi0 - asin(r*omega/2 + d0/r),
    z = z0 + cot(theta)*(2/omega)*asin(r*omega/2)), and the records carry them.

    Seen to fail once with the stereo shift's sign inverted in generator.wire_and_drift.
    """
    checked = 0
    for track in nominal_run.truth:
        cot_theta = math.cos(track.theta) / math.sin(track.theta)
        for segment in track.segments:
            sl = segment.superlayer
            r = ref.RADIUS[sl]
            n = ref.CELLS[sl]
            phi_t = track.phi0 - math.asin(r * track.omega / 2.0 + track.d0 / r)
            z = track.z0 + cot_theta * (2.0 / track.omega) * math.asin(r * track.omega / 2.0)
            assert abs(z) <= 100.0
            phi_w = phi_t - z * ref.TAN_ALPHA[sl] / r
            k = math.floor(phi_w * n / (2.0 * math.pi))
            d = r * (phi_w - 2.0 * math.pi * (k + 0.5) / n)
            assert segment.seg_id == k % n
            assert segment.lr == (0b10 if d >= 0 else 0b01)
            assert segment.drift_ns == pytest.approx(300.0 * abs(d) / (math.pi * r / n),
                                                     abs=1e-6)
            checked += 1
    assert checked > 1000


def test_records_carry_kept_segments(nominal_run: "generator.Run") -> None:
    """Every kept track segment appears as a valid record on its superlayer's link in its data
    slot, with its fields; lanes fill in order 0, 1, 2 and hold the earliest hit times
    (Specification, sections 1.2 and 2.3).

    Seen to fail once with the link of superlayer 1 taken as 1 instead of 4.
    """
    f = fields(nominal_run.records)
    valid = f["valid"].astype(bool)
    assert not (valid[:, :, 2] & ~valid[:, :, 1]).any()
    assert not (valid[:, :, 1] & ~valid[:, :, 0]).any()
    assert not ((f["lr"] == 0) & valid).any()
    link_of_sl = (0, 4, 1, 5, 2, 6, 3, 7)
    for track in nominal_run.truth:
        for segment in track.segments:
            if not segment.kept:
                continue
            link = link_of_sl[segment.superlayer]
            lanes = [lane for lane in range(3)
                     if valid[segment.data_slot, link, lane]
                     and f["id"][segment.data_slot, link, lane] == segment.seg_id
                     and f["fine"][segment.data_slot, link, lane] == segment.fine
                     and f["lr"][segment.data_slot, link, lane] == segment.lr]
            assert lanes, (track.index, segment)
    fines = np.where(valid, f["fine"], 99)
    assert (np.diff(fines, axis=2) >= 0).all()


def test_saturated_every_lane_valid() -> None:
    """Saturated: three valid records on every link in every slot (Specification, section 2.3).

    Seen to fail once with generator.OCCUPANCY["saturated"] monkeypatched to 0.9.
    """
    run = generator.generate(500, "saturated", 5)
    assert fields(run.records)["valid"].all()
    ids = fields(run.records)["id"]
    for link in range(8):
        assert ids[:, link, :].max() < ref.CELLS[g.SL_OF_LINK[link]]


def test_empty_has_only_track_records() -> None:
    """Empty: every valid record is a kept segment of a track (Specification, section 2.3).

    Records are matched to truth segments here by link, slot, id, fine and lr.
    Seen to fail once with generator.OCCUPANCY["empty"] monkeypatched to 0.01.
    """
    run = generator.generate(1500, "empty", 6)
    f = fields(run.records)
    link_of_sl = (0, 4, 1, 5, 2, 6, 3, 7)
    segments = set()
    for track in run.truth:
        for segment in track.segments:
            if segment.kept:
                segments.add((segment.data_slot, link_of_sl[segment.superlayer], segment.seg_id,
                              segment.fine, segment.lr))
    slots, links, lanes = np.nonzero(f["valid"])
    assert len(slots) > 500
    for s, l, k in zip(slots, links, lanes):
        key = (int(s), int(l), int(f["id"][s, l, k]), int(f["fine"][s, l, k]),
               int(f["lr"][s, l, k]))
        assert key in segments
    assert len(segments) == len(slots)


def test_occupancy_binomial() -> None:
    """Background is Binomial(3, occ) valid records per link slot, ids uniform
    (Specification, section 2.3). Without tracks, occ = 0.25 gives a mean of 0.75 records and
    P(0) = 0.4219; limits are 6 standard errors.

    Seen to fail once with generator.OCCUPANCY["nominal"] monkeypatched to 0.3.
    """
    run = generator.generate(4000, "nominal", 7, track_rate=0.0)
    counts = fields(run.records)["valid"].sum(axis=2)
    samples = counts.size
    mean_error = 6.0 * math.sqrt(3 * 0.25 * 0.75 / samples)
    assert abs(counts.mean() - 0.75) < mean_error
    p0 = 0.75 ** 3
    assert abs((counts == 0).mean() - p0) < 6.0 * math.sqrt(p0 * (1 - p0) / samples)
    ids = fields(run.records)["id"][:, 0, :][fields(run.records)["valid"][:, 0, :] == 1]
    histogram = np.bincount(ids, minlength=128)
    assert len(histogram) == 128
    assert histogram.min() > 0.5 * histogram.mean()
    fine = fields(run.records)["fine"][fields(run.records)["valid"] == 1]
    assert set(np.unique(fine)) == set(range(32))
    lr = fields(run.records)["lr"][fields(run.records)["valid"] == 1]
    assert set(np.unique(lr)) == {1, 2}


def test_track_distributions(nominal_run: "generator.Run") -> None:
    """Track parameters within the ranges of Specification, section 2.3: vertex z0 sigma 1 cm,
    d0 = 0; displaced |z0| in 15..60 cm, |d0| <= 2 cm; pt 0.5..5 GeV; theta 35..145 deg;
    truth quadrant is the owner of the truth column (section 2.4).

    Seen to fail once with generator.DISPLACED_Z0_CM monkeypatched to (10, 60).
    """
    runs = [nominal_run, generator.generate(3000, "empty", 8)]
    tracks = [t for run in runs for t in run.truth]
    vertex = [t for t in tracks if t.kind == generator.KIND_VERTEX]
    displaced = [t for t in tracks if t.kind == generator.KIND_DISPLACED]
    assert len(vertex) > 300 and len(displaced) > 100
    z0 = np.array([t.z0 for t in vertex])
    assert 0.85 < z0.std() < 1.15
    assert all(t.d0 == 0.0 for t in vertex)
    assert all(15.0 <= abs(t.z0) <= 60.0 and abs(t.d0) <= 2.0 for t in displaced)
    for t in tracks:
        pt = 0.3 * 1.5 / (100.0 * abs(t.omega))
        assert 0.5 - 1e-9 <= pt <= 5.0 + 1e-9
        assert math.radians(35.0) - 1e-9 <= t.theta <= math.radians(145.0) + 1e-9
        assert t.quadrant == t.col // 32
        if t.kind == generator.KIND_VERTEX:
            col, row = ref.track_cell(t.phi0, t.omega)
            assert (t.col, t.row) == (col, min(max(row, 0), 10))
