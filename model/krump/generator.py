"""Toy chamber generator: helix tracks, segments, drift times and background records."""

from __future__ import annotations

import math
from dataclasses import dataclass, field

import numpy as np

from krump import frames
from krump import geometry as g

OCCUPANCY: dict[str, float] = {"empty": 0.0, "nominal": 0.25, "saturated": 1.0}
DEFAULT_TRACK_RATE: float = 0.10
DEFAULT_DISPLACED_FRACTION: float = 0.25
TRACKS_PER_COLLISION: tuple[int, ...] = (1, 2, 3)
SEGMENT_EFFICIENCY: float = 0.95
PRIORITY_PROBABILITY: float = 0.9
ACCEPT_RATE: float = 0.002
PT_MIN_GEV: float = 0.5
PT_MAX_GEV: float = 5.0
THETA_MIN_DEG: float = 35.0
THETA_MAX_DEG: float = 145.0
Z0_SIGMA_CM: float = 1.0
DISPLACED_Z0_CM: tuple[float, float] = (15.0, 60.0)
DISPLACED_D0_CM: float = 2.0
CURVATURE_PER_INVERSE_PT: float = 0.3 * g.B_FIELD_T / 100.0  # cm^-1 per GeV^-1

KIND_VERTEX: int = 0
KIND_DISPLACED: int = 1
SOURCE_BACKGROUND: int = -1


@dataclass
class Segment:
    """One segment of a track (Specification, sections 2.2 and 2.4)."""

    superlayer: int
    data_slot: int
    seg_id: int
    fine: int
    lr: int
    prio: int
    drift_ns: float
    kept: bool = True


@dataclass
class Track:
    """Truth of one track (Specification, section 2.4).

    ``col``, ``row`` are the Hough cell of the track's azimuth at R_REF and curvature and
    ``quadrant`` the quadrant owning that column.
    """

    index: int
    event_slot: int
    kind: int
    z0: float
    d0: float
    theta: float
    phi0: float
    omega: float
    col: int
    row: int
    quadrant: int
    segments: list[Segment] = field(default_factory=list)


@dataclass
class Run:
    """Generated input of the trigger (Specification, section 2).

    records: (n_slots, 8, 3) int64 18-bit records per data slot, link and lane (0 = none).
    source: (n_slots, 8, 3) int64 index of the track that made the record, -1 background or none.
    timing: (n_slots,) int64 18-bit timing payloads (section 1.4).
    truth: tracks in generation order.
    """

    seed: int
    n_slots: int
    occupancy: float
    records: np.ndarray
    source: np.ndarray
    timing: np.ndarray
    truth: list[Track]


def occupancy_value(occupancy: str | float) -> float:
    """Background occupancy of a name or a number (Specification, section 2.3)."""
    if isinstance(occupancy, str):
        if occupancy not in OCCUPANCY:
            raise ValueError("unknown occupancy {!r}".format(occupancy))
        return OCCUPANCY[occupancy]
    value = float(occupancy)
    if not 0.0 <= value <= 1.0:
        raise ValueError("occupancy must be within 0..1")
    return value


def helix_crossing(phi0: float, omega: float, d0: float, z0: float, cot_theta: float,
                   radius: float) -> tuple[float, float] | None:
    """Azimuth and height of a helix at a radius, or None where it does not reach it.

    Specification, section 2.3: phi_t(r) = phi0 - asin(r*omega/2 + d0/r),
    z(r) = z0 + cot(theta)*(2/omega)*asin(r*omega/2).
    """
    half = radius * omega / 2.0
    if abs(half) >= 1.0 or abs(half + d0 / radius) >= 1.0:
        return None
    phi_t = phi0 - math.asin(half + d0 / radius)
    if omega == 0.0:
        z = z0 + cot_theta * radius
    else:
        z = z0 + cot_theta * (2.0 / omega) * math.asin(half)
    if abs(z) > g.Z_HALF_LENGTH_CM:
        return None
    return phi_t, z


def wire_and_drift(phi_t: float, z: float, superlayer: int) -> tuple[int, int, float]:
    """Wire id, lr code and drift time (ns) of a crossing (Specification, section 2.2)."""
    radius = g.R_SL[superlayer]
    n_cells = g.N_SL[superlayer]
    phi_w = phi_t - z * g.TAN_ALPHA[superlayer] / radius
    k = math.floor(phi_w * n_cells / (2.0 * math.pi))
    distance = radius * (phi_w - 2.0 * math.pi * (k + 0.5) / n_cells)
    lr = frames.LR_RIGHT if distance >= 0.0 else frames.LR_LEFT
    half_cell = math.pi * radius / n_cells
    drift = g.T_MAX_NS * abs(distance) / half_cell
    return k % n_cells, lr, drift


def track_segments(track: Track, cot_theta: float, rng: np.random.Generator,
                   efficiency: float = SEGMENT_EFFICIENCY) -> list[Segment]:
    """Segments of one track in every superlayer it reaches (Specification, sections 2.2-2.3).

    Hit time = collision time (start of the event slot) + drift, rounded down to 1.25 ns.
    """
    segments = []
    for sl in range(g.N_SUPERLAYERS):
        crossing = helix_crossing(track.phi0, track.omega, track.d0, track.z0, cot_theta,
                                  g.R_SL[sl])
        recorded = rng.random() < efficiency
        prio = int(rng.random() < PRIORITY_PROBABILITY)
        if crossing is None or not recorded:
            continue
        seg_id, lr, drift = wire_and_drift(crossing[0], crossing[1], sl)
        t = track.event_slot * g.FINE_PER_SLOT + int(math.floor(drift / g.FINE_NS))
        segments.append(Segment(superlayer=sl, data_slot=t // g.FINE_PER_SLOT, seg_id=seg_id,
                                fine=t % g.FINE_PER_SLOT, lr=lr, prio=prio, drift_ns=drift))
    return segments


def draw_track(index: int, event_slot: int, displaced: bool,
               rng: np.random.Generator) -> tuple[Track, float]:
    """Draw one track's helix parameters (Specification, section 2.3); returns track, cot theta."""
    inverse_pt = rng.uniform(1.0 / PT_MAX_GEV, 1.0 / PT_MIN_GEV)
    charge = 1.0 if rng.random() < 0.5 else -1.0
    omega = charge * inverse_pt * CURVATURE_PER_INVERSE_PT
    phi0 = rng.uniform(0.0, 2.0 * math.pi)
    cos_theta = rng.uniform(math.cos(math.radians(THETA_MAX_DEG)),
                            math.cos(math.radians(THETA_MIN_DEG)))
    theta = math.acos(cos_theta)
    if displaced:
        sign = 1.0 if rng.random() < 0.5 else -1.0
        z0 = sign * rng.uniform(*DISPLACED_Z0_CM)
        d0 = rng.uniform(-DISPLACED_D0_CM, DISPLACED_D0_CM)
    else:
        z0 = rng.normal(0.0, Z0_SIGMA_CM)
        d0 = 0.0
    return make_track(index, event_slot, KIND_DISPLACED if displaced else KIND_VERTEX,
                      z0, d0, theta, phi0, omega), cos_theta / math.sin(theta)


def make_track(index: int, event_slot: int, kind: int, z0: float, d0: float, theta: float,
               phi0: float, omega: float) -> Track:
    """Track truth with its Hough cell (Specification, sections 2.4 and 4.3)."""
    col, row = g.cell_of_track(phi0, omega, d0)
    return Track(index=index, event_slot=event_slot, kind=kind, z0=z0, d0=d0, theta=theta,
                 phi0=phi0, omega=omega, col=col, row=row, quadrant=g.quadrant_of_column(col))


def assemble(n_slots: int, occupancy: float, tracks: list[Track], rng: np.random.Generator,
             seed: int, accept_rate: float = ACCEPT_RATE) -> Run:
    """Merge track segments and background into link records (Specification, section 2.3).

    Per link and data slot the candidates are the track segments and Binomial(3, occ)
    background records (three at occupancy 1); the three earliest hit times are kept, ties in
    the order tracks first then background, and they fill lanes 0, 1, 2 in hit-time order.
    At saturation the background fills exactly the lanes that the tracks leave free.
    """
    per_slot: dict[tuple[int, int], list[tuple[int, int, int, int, int, int, Segment | None]]] = {}
    order = 0
    for track in tracks:
        for segment in track.segments:
            if not 0 <= segment.data_slot < n_slots:
                segment.kept = False
                continue
            link = g.LINK_OF_SL[segment.superlayer]
            key = (segment.data_slot, link)
            per_slot.setdefault(key, []).append(
                (segment.fine, order, segment.seg_id, segment.lr, segment.prio, track.index,
                 segment))
            order += 1

    # background draws, all links of one slot at a time
    saturated = occupancy >= 1.0
    counts = rng.binomial(g.N_LANES, min(occupancy, 1.0), size=(n_slots, g.N_LINKS))
    ids = rng.random((n_slots, g.N_LINKS, g.N_LANES))
    fines = rng.integers(0, g.FINE_PER_SLOT, size=(n_slots, g.N_LINKS, g.N_LANES))
    lrs = rng.integers(1, 3, size=(n_slots, g.N_LINKS, g.N_LANES))
    prios = rng.integers(0, 2, size=(n_slots, g.N_LINKS, g.N_LANES))
    n_cells = np.array([g.N_SL[g.SL_OF_LINK[link]] for link in range(g.N_LINKS)])
    ids = np.floor(ids * n_cells[np.newaxis, :, np.newaxis]).astype(np.int64)

    records = np.zeros((n_slots, g.N_LINKS, g.N_LANES), dtype=np.int64)
    source = np.full((n_slots, g.N_LINKS, g.N_LANES), SOURCE_BACKGROUND, dtype=np.int64)
    for slot in range(n_slots):
        for link in range(g.N_LINKS):
            candidates = list(per_slot.get((slot, link), []))
            n_track = len(candidates)
            n_background = (max(g.N_LANES - n_track, 0) if saturated
                            else int(counts[slot, link]))
            for lane in range(n_background):
                candidates.append((int(fines[slot, link, lane]), order + lane,
                                   int(ids[slot, link, lane]), int(lrs[slot, link, lane]),
                                   int(prios[slot, link, lane]), SOURCE_BACKGROUND, None))
            if not candidates:
                continue
            candidates.sort(key=lambda item: (item[0], item[1]))
            for rank, item in enumerate(candidates):
                segment = item[6]
                if rank >= g.N_LANES:
                    if segment is not None:
                        segment.kept = False
                    continue
                fine, _, seg_id, lr, prio, origin, _ = item
                records[slot, link, rank] = frames.pack_record(1, seg_id, fine, lr, prio)
                source[slot, link, rank] = origin
    timing = np.array([frames.pack_timing(int(a)) for a in rng.random(n_slots) < accept_rate],
                      dtype=np.int64)
    return Run(seed=seed, n_slots=n_slots, occupancy=occupancy, records=records, source=source,
               timing=timing, truth=tracks)


def generate(n_slots: int, occupancy: str | float, seed: int,
             track_rate: float = DEFAULT_TRACK_RATE,
             displaced_fraction: float = DEFAULT_DISPLACED_FRACTION) -> Run:
    """Generate ``n_slots`` data slots of tracks and background (Specification, section 2).

    A collision happens at the start of a slot with probability ``track_rate`` and carries 1 to
    3 tracks, each displaced with probability ``displaced_fraction``. Deterministic in ``seed``.
    """
    occ = occupancy_value(occupancy)
    rng = np.random.default_rng(seed)
    tracks: list[Track] = []
    collisions = np.flatnonzero(rng.random(n_slots) < track_rate)
    for event_slot in collisions:
        n_tracks = int(rng.choice(TRACKS_PER_COLLISION))
        for _ in range(n_tracks):
            displaced = bool(rng.random() < displaced_fraction)
            track, cot_theta = draw_track(len(tracks), int(event_slot), displaced, rng)
            track.segments = track_segments(track, cot_theta, rng)
            tracks.append(track)
    return assemble(n_slots, occ, tracks, rng, seed)


def generate_tracks(n_slots: int, occupancy: str | float, seed: int,
                    tracks: list[tuple[int, int, float, float, float, float, float]],
                    efficiency: float = 1.0) -> Run:
    """Run made of given tracks (event slot, kind, z0, d0, theta, phi0, omega) and background.

    Used for sweeps such as the quadrant-boundary case of design review DR-6 (Specification,
    sections 2.3 and 4.3). Deterministic in ``seed``.
    """
    occ = occupancy_value(occupancy)
    rng = np.random.default_rng(seed)
    made = []
    for event_slot, kind, z0, d0, theta, phi0, omega in tracks:
        track = make_track(len(made), event_slot, kind, z0, d0, theta, phi0, omega)
        track.segments = track_segments(track, math.cos(theta) / math.sin(theta), rng,
                                         efficiency)
        made.append(track)
    return assemble(n_slots, occ, made, rng, seed)
