"""Operating-point figures: collision efficiency and background rate of F bit 0."""

from __future__ import annotations

from dataclasses import dataclass

import numpy as np

from krump import generator, model, network, train

# Specification, section 9
ISOLATION_SLOTS = 16
SLOT_RATE_KHZ = 25_000.0
KEEP_TARGET = train.KEEP_TARGET
Z_CUT = model.ModelParams().Z_CUT


def ratio(numerator: int, denominator: int) -> dict:
    """Fraction with its binomial standard error."""
    if denominator == 0:
        return {"n": 0, "k": 0, "value": float("nan"), "error": float("nan")}
    value = numerator / denominator
    return {"n": denominator, "k": numerator, "value": value,
            "error": float(np.sqrt(value * (1.0 - value) / denominator))}


@dataclass
class Sample:
    """Model runs laid end to end.

    Slots and track indices of run i are offset by the runs before it, so one slot array covers
    every run. Per track: kind, collision slot and whether it is counted. Per built candidate:
    the matched track (-1 for a fake), the event slot (-1 outside its run), whether it is
    counted, both images' z0 and theta, the upgrade score, the pass flags of the model's own
    decision and truth z0 and theta. Per slot: F bit 0 of both images and whether it is counted.
    """

    track_kind: np.ndarray
    track_slot: np.ndarray
    track_counted: np.ndarray
    track_z0: np.ndarray
    track_theta: np.ndarray
    candidate_track: np.ndarray
    candidate_slot: np.ndarray
    candidate_counted: np.ndarray
    shipping_z0: np.ndarray
    shipping_theta: np.ndarray
    upgrade_z0: np.ndarray
    upgrade_theta: np.ndarray
    score: np.ndarray
    shipping_pass: np.ndarray
    upgrade_pass: np.ndarray
    shipping_bit0: np.ndarray
    upgrade_bit0: np.ndarray
    slot_counted: np.ndarray

    @property
    def candidate_kind(self) -> np.ndarray:
        """Kind of the matched track, -1 for a fake."""
        matched = self.candidate_track >= 0
        kind = np.full(self.candidate_track.size, -1, dtype=np.int64)
        kind[matched] = self.track_kind[self.candidate_track[matched]]
        return kind

    def passes(self, upgrade: bool, s_cut: int | None = None) -> np.ndarray:
        """Pass flag of every candidate; the upgrade image at ``s_cut`` when one is given."""
        if not upgrade:
            return self.shipping_pass
        if s_cut is None:
            return self.upgrade_pass
        return (np.abs(self.upgrade_z0) <= Z_CUT) & (self.score >= s_cut)


def combine(runs: list[dict], edge: int) -> Sample:
    """One sample from the per-run arrays of krump.physics.simulate."""
    fields: dict[str, list[np.ndarray]] = {name: [] for name in Sample.__dataclass_fields__}
    slot_offset = track_offset = 0
    for run in runs:
        n_slots = int(run["n_slots"])
        local_slot = run["track_slot"]
        fields["track_kind"].append(run["track_kind"])
        fields["track_slot"].append(local_slot + slot_offset)
        fields["track_counted"].append((local_slot >= edge) & (local_slot < n_slots - edge))
        fields["track_z0"].append(run["track_z0"])
        fields["track_theta"].append(run["track_theta"])
        match = run["match"]
        fields["candidate_track"].append(np.where(match >= 0, match + track_offset, -1))
        event = run["event_slot"]
        inside = (event >= 0) & (event < n_slots)
        fields["candidate_slot"].append(np.where(inside, event + slot_offset, -1))
        fields["candidate_counted"].append((event >= edge) & (event < n_slots - edge))
        for name in ("shipping_z0", "shipping_theta", "upgrade_z0", "upgrade_theta", "score",
                     "shipping_pass", "upgrade_pass", "shipping_bit0", "upgrade_bit0"):
            fields[name].append(run[name])
        slots = np.arange(n_slots)
        fields["slot_counted"].append((slots >= edge) & (slots < n_slots - edge))
        slot_offset += n_slots
        track_offset += local_slot.size
    return Sample(**{name: np.concatenate(parts) for name, parts in fields.items()})


def bit0(candidate_slot: np.ndarray, passed: np.ndarray, n_slots: int) -> np.ndarray:
    """F bit 0 per event slot: some candidate of that slot passes (section 4.9)."""
    fired = np.zeros(n_slots, dtype=bool)
    fired[candidate_slot[passed & (candidate_slot >= 0)]] = True
    return fired


def collision_efficiency(track_slot: np.ndarray, track_kind: np.ndarray,
                         candidate_track: np.ndarray, candidate_slot: np.ndarray,
                         fired: np.ndarray, counted: np.ndarray) -> tuple[dict, dict]:
    """Efficiency of all and of isolated collisions with a vertex track.

    A collision is the set of tracks with one collision slot. A candidate belongs to it when
    its matched track does. The collision is taken when F bit 0 (``fired``, per slot) is set
    in the event slot of one of its candidates, whatever candidate set it. A collision is
    isolated when no other collision is within ISOLATION_SLOTS slots; ``counted`` (per slot)
    selects the collisions by their slot.
    """
    collisions, member = np.unique(track_slot, return_inverse=True)
    member = member.reshape(-1)
    has_vertex = np.zeros(collisions.size, dtype=bool)
    has_vertex[member[track_kind == generator.KIND_VERTEX]] = True

    # gaps to the collisions before and after
    far = np.array([np.iinfo(np.int64).max // 2], dtype=np.int64)
    slots = collisions.astype(np.int64)
    before = np.diff(np.concatenate([-far, slots]))
    after = np.diff(np.concatenate([slots, far]))
    isolated = (before > ISOLATION_SLOTS) & (after > ISOLATION_SLOTS)

    # collisions with a candidate in a slot of F bit 0
    own = (candidate_track >= 0) & (candidate_slot >= 0)
    taken_candidates = own.copy()
    taken_candidates[own] = fired[candidate_slot[own]]
    taken = np.zeros(collisions.size, dtype=bool)
    taken[member[candidate_track[taken_candidates]]] = True

    chosen = has_vertex & counted[slots]
    every = ratio(int(np.sum(taken & chosen)), int(chosen.sum()))
    alone = ratio(int(np.sum(taken & chosen & isolated)), int(np.sum(chosen & isolated)))
    return every, alone


def track_efficiency(sample: Sample, passed: np.ndarray) -> dict:
    """Counted vertex tracks that a passing candidate belongs to."""
    accepted = np.zeros(sample.track_kind.size, dtype=bool)
    matched = sample.candidate_track >= 0
    accepted[sample.candidate_track[matched & passed]] = True
    vertex = sample.track_counted & (sample.track_kind == generator.KIND_VERTEX)
    return ratio(int(np.sum(vertex & accepted)), int(vertex.sum()))


def background_rate(fired: np.ndarray, counted: np.ndarray) -> dict:
    """Fraction of counted slots with F bit 0 and the rate in kHz at one slot per 25 MHz."""
    fraction = ratio(int(np.sum(fired & counted)), int(counted.sum()))
    fraction["khz"] = fraction["value"] * SLOT_RATE_KHZ
    fraction["khz_error"] = fraction["error"] * SLOT_RATE_KHZ
    return fraction


def upgrade_bars(sample: Sample, s_cut: int | None = None) -> tuple[dict, dict]:
    """Bar (a) per vertex track and bar (b) per counted fake, upgrade against shipping."""
    shipping = sample.passes(False)
    upgrade = sample.passes(True, s_cut)
    matched = sample.candidate_track >= 0
    n_tracks = sample.track_kind.size
    shipped_track = np.zeros(n_tracks, dtype=bool)
    upgrade_track = np.zeros(n_tracks, dtype=bool)
    shipped_track[sample.candidate_track[matched & shipping]] = True
    upgrade_track[sample.candidate_track[matched & upgrade]] = True
    vertex = sample.track_counted & (sample.track_kind == generator.KIND_VERTEX)
    keep = ratio(int(np.sum(vertex & shipped_track & upgrade_track)),
                 int(np.sum(vertex & shipped_track)))
    shipped_fake = sample.candidate_counted & ~matched & shipping
    reject = ratio(int(np.sum(shipped_fake & ~upgrade)), int(shipped_fake.sum()))
    return keep, reject


def tune_s_cut(sample: Sample) -> tuple[int, list[dict]]:
    """S_CUT by the rule of section 9, with the tuning keep and rejection of every cut.

    The largest cut that keeps KEEP_TARGET of the vertex candidates the shipping image passes,
    over every built candidate of the tuning runs, as krump.train does.
    """
    kind = sample.candidate_kind
    shipped = sample.shipping_pass
    vertex = shipped & (kind == generator.KIND_VERTEX)
    fake = shipped & (kind < 0)
    gate = np.abs(sample.upgrade_z0) <= Z_CUT
    chosen = 0
    scan = []
    for cut in range(network.SCORE_MAX + 2):
        kept = gate & (sample.score >= cut)
        keep = ratio(int(np.sum(kept & vertex)), int(vertex.sum()))
        reject = ratio(int(np.sum(~kept & fake)), int(fake.sum()))
        track_keep, track_reject = upgrade_bars(sample, cut)
        scan.append({"S_CUT": cut, "candidate_keep": keep, "candidate_reject": reject,
                     "keep": track_keep, "reject": track_reject})
        if keep["value"] >= KEEP_TARGET:
            chosen = cut
    return chosen, scan
