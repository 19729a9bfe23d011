"""Bit-exact slot-by-slot model of the main path in the run state.

Specification, sections 4.2 (segment windows), 4.3 (Hough finders), 4.4 (schedulers), 4.5 (input
builders), 4.7-4.8 (networks, through krump.network), 4.9 (decision), 1.5 (output field vector)
and 8.3 (weight pages). Model slot i is local slot 1024 + i (section 7.2); data slot i is the
front ends' slot i, delivered to the windows in model slot i + 5. Data slots before 0 carry no
records. Every time and slot held here is in model numbering; fields sent to the RTL add 1024
(see ``local``).
"""

from __future__ import annotations

import copy
from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

from krump import frames
from krump import geometry as g
from krump import network

# Store entry {slot[9:0], fine[4:0], lr[1:0], prio} (section 4.2)
ENTRY_SLOT_SHIFT: int = 8
STORE_SLOT_MODULUS: int = 1024
SLOT_COUNTER_MODULUS: int = 1 << 16
PAGE_WINDOW: int = 1 << 15

# Event time and match window (sections 4.4, 4.5)
MATCH_HALF_WINDOW: int = 256
X_MIN, X_MAX = -512, 511
DRIFT_SCALE: int = 2
WIRE_SCALE: int = 64
LR_SCALE: int = 16
LR_SIGN: dict[int, int] = {frames.LR_LEFT: -1, frames.LR_RIGHT: 1, frames.LR_UNDECIDED: 0}
HOLD_RADIUS: int = 2
SCRUB_AGE: int = 64  # slots; Specification, section 4.2
MATCH_MIN_RECORDS: int = 2
LEVEL_OFFSET: int = 2

# Threshold taken: slots after f, e or accept, phase.
# Read at every call, so that a check can move one entry.
THRESHOLD_TAKEN: dict[str, tuple[int, int]] = {
    "FIND_THRESHOLD": (g.MAP_DELAY, 0), "Z_CUT": (g.CUT_DELAY, 0), "S_CUT": (g.CUT_DELAY, 0),
    "W_MULT": (g.MULTIPLICITY_DELAY, g.MULTIPLICITY_PHASE), "L_ACC": (0, 0),
    "Z_LOW": (g.CUT_DELAY, 0), "S_LOW": (g.CUT_DELAY, 0),
    "LOW_PRESCALE": (g.CUT_DELAY, g.PRESCALE_PHASE)}

# Stereo occupancy x[12] = 8*m - 240 (Specification, section 4.5)
OCCUPANCY_SCALE: int = 8
OCCUPANCY_OFFSET: int = -240

# Low-threshold bit (Specification, section 4.9)
PRESCALE_MODULUS: int = 1 << 16
LOW_COUNTER_MODULUS: int = 1 << 32

# Candidate states (section 4.4)
ADMITTED: str = "admitted"
DROP_BUSY: str = "busy"
DROP_LATE: str = "late"
DROP_NO_T0: str = "no_t0"
DROP_CAUSES: tuple[str, ...] = (DROP_BUSY, DROP_LATE, DROP_NO_T0)


def local(model_slot: int) -> int:
    """Local slot number of a model slot (Specification, section 7.2)."""
    return model_slot + g.RUN_START_SLOT


@dataclass
class ModelParams:
    """Register values of one run (Specification, sections 4.3, 4.9, 8.1 and 8.3).

    PAGE_SWITCH_SLOT is a local event slot or None; with None every candidate uses page 0, else
    candidates with (local(e) - PAGE_SWITCH_SLOT) mod 2^16 < 2^15 use page 1. S_CUT None takes
    the reset value of the image, the default of its committed weight file. ``weights`` are the
    shipping image's networks (12 inputs) and ``upgrade_weights`` the upgrade image's (13
    inputs); None loads the committed ones. ``loads`` holds the APPLY_SLOT loads of the run in
    order, each a local slot S and the staged values that take effect at the end of phase 0 of S
    (section 8.1). Z_LOW, S_LOW and LOW_PRESCALE exist only in the upgrade image.
    """

    FIND_THRESHOLD: int = 3
    Z_CUT: int = 60
    S_CUT: int | None = None
    W_MULT: int = 3
    L_ACC: int = 10
    Z_LOW: int = 120
    S_LOW: int = 32
    LOW_PRESCALE: int = 8
    upgrade: bool = False
    PAGE_SWITCH_SLOT: int | None = None
    weights: tuple[network.FitterWeights, network.ClassifierWeights] | None = None
    upgrade_weights: tuple[network.FitterWeights, network.ClassifierWeights] | None = None
    loads: tuple[tuple[int, dict[str, int]], ...] = ()

    def value_at(self, name: str, local_slot: int, phase: int) -> int:
        """A threshold register as it stands at a phase of a local slot (section 8.1)."""
        value = self.s_cut() if name == "S_CUT" else int(getattr(self, name))
        for apply_slot, values in self.loads:
            if (local_slot, phase) > (apply_slot, 0) and name in values:
                value = int(values[name])
        return value

    def taken(self, name: str, slot: int) -> int:
        """The value a unit takes for a find slot, an event slot or an accept slot, all local."""
        delay, phase = THRESHOLD_TAKEN[name]
        return self.value_at(name, slot + delay, phase)

    def page_of(self, event_slot: int) -> int:
        """Weight page of a candidate of a model event slot (Specification, section 8.3)."""
        if self.PAGE_SWITCH_SLOT is None:
            return 0
        delta = (local(event_slot) - self.PAGE_SWITCH_SLOT) % SLOT_COUNTER_MODULUS
        return 1 if delta < PAGE_WINDOW else 0

    def s_cut(self) -> int:
        """Effective S_CUT (Specification, sections 4.9 and 8.1)."""
        if self.S_CUT is not None:
            return int(self.S_CUT)
        return network.upgrade_s_cut() if self.upgrade else network.default_s_cut()

    def image_weights(self) -> tuple[network.FitterWeights, network.ClassifierWeights]:
        """Fitter and classifier of this image (Specification, sections 4.7, 4.8 and 9)."""
        chosen = self.upgrade_weights if self.upgrade else self.weights
        return chosen if chosen is not None else network.load_image_weights(self.upgrade)

    def inputs(self) -> int:
        """Network inputs of this image: 12 in the shipping image, 13 in the upgrade image."""
        return network.UPGRADE_INPUTS if self.upgrade else network.INPUTS


def pack_entry(slot: int, fine: int, lr: int, prio: int) -> int:
    """18-bit store entry {slot[9:0], fine, lr, prio} (Specification, section 4.2)."""
    return (((slot % STORE_SLOT_MODULUS) << ENTRY_SLOT_SHIFT) | ((fine & 0x1F) << 3)
            | ((lr & 3) << 1) | (prio & 1))


class SegmentStore:
    """Segment store of one superlayer with the lookup-visibility rule of section 4.2.

    ``begin_slot(L, records)`` is called at local slot L with the records of data slot L - 5;
    ``lookup`` then answers reads of cycle p of that slot; ``end_slot`` commits the records.
    The scrubber empties every entry 64 or more slots old before its 10-bit slot tag can alias
    (it visits each id within 512 slots); a lookup therefore reads an entry that old as empty.
    Without that rule the builder, which compares 10-bit tags, matched entries about 1024 slots
    old, which the RTL had scrubbed.
    """

    def __init__(self, n_cells: int) -> None:
        self.slot = np.full(n_cells, -1, dtype=np.int64)
        self.fine = np.zeros(n_cells, dtype=np.int64)
        self.lr = np.zeros(n_cells, dtype=np.int64)
        self.prio = np.zeros(n_cells, dtype=np.int64)
        self.pending: list[tuple[int, int, int, int, int]] = []  # (lane, id, fine, lr, prio)
        self.pending_slot = -1

    def begin_slot(self, data_slot: int, records: np.ndarray) -> None:
        """Present the three records of ``data_slot`` (written in cycles 0..2)."""
        self.pending_slot = data_slot
        self.pending = []
        for lane, record in enumerate(records):
            fields = frames.unpack_record(int(record))
            if fields.valid:
                self.pending.append((lane, fields.seg_id, fields.fine, fields.lr, fields.prio))

    def lookup(self, seg_id: int, cycle: int, raw: bool = False) -> tuple[int, int, int, int]:
        """(slot, fine, lr, prio) seen by a read in ``cycle``; slot -1 and lr 0 when empty.

        ``raw`` gives the record as written, ignoring the scrubber (whose walk position the model
        does not follow); the window vectors use it and mark entries that old as unchecked.
        """
        for lane, pid, fine, lr, prio in reversed(self.pending):
            if lane < cycle and pid == seg_id:
                return self.pending_slot, fine, lr, prio
        slot = int(self.slot[seg_id])
        if slot < 0 or (not raw and self.pending_slot - slot >= SCRUB_AGE):
            return -1, 0, 0, 0
        return slot, int(self.fine[seg_id]), int(self.lr[seg_id]), int(self.prio[seg_id])

    def lookup_entry(self, seg_id: int, cycle: int, raw: bool = False) -> int:
        """18-bit entry seen by a read (0 when empty)."""
        slot, fine, lr, prio = self.lookup(seg_id, cycle, raw)
        return 0 if slot < 0 else pack_entry(slot, fine, lr, prio)

    def end_slot(self) -> None:
        """Commit the pending records in lane order."""
        for _, pid, fine, lr, prio in self.pending:
            self.slot[pid] = self.pending_slot
            self.fine[pid] = fine
            self.lr[pid] = lr
            self.prio[pid] = prio
        self.pending = []


@dataclass
class Candidate:
    """One finder selection and what became of it (Specification, sections 4.3-4.9).

    Times are model slots; ``t0`` is 32*slot + fine in model numbering. ``sched_entries`` (4, 5)
    are the scheduler's lookup results per axial index and id offset (0 where not read);
    ``counted`` the records that set t0 as (superlayer, data slot, id, fine);
    ``build_entries`` (4, BUILDER_SPAN) the builder's per stereo index and offset j (id k_c - BUILDER_HALF_SPAN + j).
    ``x`` holds the twelve inputs of both images and ``occupancy`` the upgrade image's x[12]
    (section 4.5), so the same build serves both images.
    """

    quadrant: int
    find_slot: int
    col: int
    row: int
    status: str = ""
    t0: int = -1
    event_slot: int = -1
    page: int = 0
    sched_entries: np.ndarray = field(default_factory=lambda: np.zeros((4, 5), dtype=np.int64))
    build_entries: np.ndarray = field(default_factory=lambda: np.zeros((4, g.BUILDER_SPAN), dtype=np.int64))
    x: np.ndarray = field(default_factory=lambda: np.zeros(12, dtype=np.int64))
    occupancy: int = OCCUPANCY_OFFSET
    counted: list[tuple[int, int, int, int]] = field(default_factory=list)
    built: bool = False
    z0: int = 0
    theta: int = 0
    score: int = 0
    passed: bool = False
    ungated: bool = False
    low: bool = False

    def inputs(self, count: int = network.INPUTS) -> np.ndarray:
        """Network inputs: x[0..11], and x[12] when ``count`` is 13."""
        if count == network.INPUTS:
            return self.x
        return np.append(self.x, np.int64(self.occupancy))


@dataclass
class Trace:
    """Per-unit, per-slot values of one run (Specification, sections 4.2-4.10).

    hitmaps[a]: (n_slots, N) bool, map of find slot f (presented at f + 6) for axial index a.
    votes: (n_slots, 128, 11) int8; over, peak, hold: bool of the same shape.
    sel_valid, sel_col, sel_row: (n_slots, 4) per find slot and quadrant.
    candidates: every selection in order of find slot then quadrant.
    drops: (4, 3) counts per quadrant and cause (busy, late, no_t0).
    decision: (n_slots, 3) bits 0..2 of F per model event slot.
    F: F of the frame sent in model slot i (event slot i - 40), as Python ints.
    low, low_bit, low_count, low_conditions, low_bits: (n_slots,) per model event slot e, the
    low condition, bit 3 of F, the prescale count n and the counters LOW_CONDITIONS and LOW_BITS
    after the update of e at the end of phase 1 of local slot e + 35 (section 4.9); all zero in
    the shipping image.
    """

    n_slots: int
    params: ModelParams
    hitmaps: list[np.ndarray]
    votes: np.ndarray
    over: np.ndarray
    peak: np.ndarray
    hold: np.ndarray
    sel_valid: np.ndarray
    sel_col: np.ndarray
    sel_row: np.ndarray
    candidates: list[Candidate]
    drops: np.ndarray
    decision: np.ndarray = field(default_factory=lambda: np.zeros((0, 3), dtype=np.int64))
    F: list[int] = field(default_factory=list)
    low: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=bool))
    low_bit: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=np.int64))
    low_count: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=np.int64))
    low_conditions: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=np.int64))
    low_bits: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=np.int64))

    def admitted(self) -> list[Candidate]:
        """Admitted candidates in admission order (Specification, section 4.4)."""
        return [c for c in self.candidates if c.status == ADMITTED]


def hit_maps(records: np.ndarray) -> list[np.ndarray]:
    """Axial hit maps per find slot (Specification, section 4.2).

    Bit id of find slot f is set when the id has a valid record in a data slot in
    [f - D + 1, f]. Returns one (n_slots, N) bool array per axial superlayer.
    """
    n_slots = records.shape[0]
    fields = frames.unpack_records(records)
    maps = []
    for sl in g.AXIAL_SL:
        link = g.LINK_OF_SL[sl]
        hits = np.zeros((n_slots + 1, g.N_SL[sl]), dtype=np.int32)
        valid = fields["valid"][:, link, :].astype(bool)
        slots, lanes = np.nonzero(valid)
        np.add.at(hits, (slots + 1, fields["seg_id"][:, link, :][slots, lanes]), 1)
        cumulative = np.cumsum(hits, axis=0)
        lower = np.maximum(np.arange(n_slots) + 1 - g.D, 0)
        window = cumulative[1:] - cumulative[lower]
        maps.append(window > 0)
    return maps


def hough_votes(maps: list[np.ndarray], patterns: np.ndarray) -> np.ndarray:
    """Votes (n_slots, 128, 11): axial superlayers with a map bit in the cell's pattern.

    Specification, section 4.3.
    """
    n_slots = maps[0].shape[0]
    votes = np.zeros((n_slots, g.N_COLS * g.N_ROWS), dtype=np.int8)
    for a, sl in enumerate(g.AXIAL_SL):
        n_cells = g.N_SL[sl]
        windows = np.zeros((g.PATTERN_MAX_WIDTH, n_slots, n_cells), dtype=bool)
        windows[0] = maps[a]
        for k in range(1, g.PATTERN_MAX_WIDTH):
            windows[k] = windows[k - 1] | np.roll(maps[a], -k, axis=1)
        lo = patterns[:, :, a, 0].reshape(-1)
        wm1 = patterns[:, :, a, 1].reshape(-1) - 1
        votes += windows[wm1, :, lo].T.astype(np.int8)
    return votes.reshape(n_slots, g.N_COLS, g.N_ROWS)


def hough_peaks(votes: np.ndarray, threshold: int | np.ndarray) -> tuple[np.ndarray, np.ndarray]:
    """Over-threshold and peak flags, shape of ``votes`` (Specification, section 4.3).

    ``threshold`` is one value or one per find slot.

    level = max(votes - 2, 0). A peak is over threshold, its level greater than the level of each
    neighbour before it and not less than each neighbour after it, cells ordered by column then
    row. The column before c is c - 1 modulo 128 and the one after is c + 1 modulo 128; rows do
    not wrap.
    """
    over = votes >= np.asarray(threshold).reshape(-1, 1, 1)
    level = np.maximum(votes.astype(np.int16) - LEVEL_OFFSET, 0)
    padded = np.full((votes.shape[0], g.N_COLS, g.N_ROWS + 2), -1, dtype=np.int16)
    padded[:, :, 1:-1] = level
    left = np.roll(padded, 1, axis=1)
    right = np.roll(padded, -1, axis=1)
    peak = over.copy()
    peak &= level > left[:, :, 0:-2]
    peak &= level > left[:, :, 1:-1]
    peak &= level > left[:, :, 2:]
    peak &= level > padded[:, :, 0:-2]
    peak &= level >= padded[:, :, 2:]
    peak &= level >= right[:, :, 0:-2]
    peak &= level >= right[:, :, 1:-1]
    peak &= level >= right[:, :, 2:]
    return over, peak


def select_and_hold(over: np.ndarray, peak: np.ndarray) -> tuple[np.ndarray, np.ndarray,
                                                                   np.ndarray, np.ndarray]:
    """Hold array and per-quadrant selection for every find slot (Specification, section 4.3).

    Returns hold (n, 128, 11) bool and sel_valid, sel_col, sel_row (n, 4).
    """
    n_slots = over.shape[0]
    hold = np.zeros_like(over)
    sel_valid = np.zeros((n_slots, g.N_QUADRANTS), dtype=bool)
    sel_col = np.zeros((n_slots, g.N_QUADRANTS), dtype=np.int64)
    sel_row = np.zeros((n_slots, g.N_QUADRANTS), dtype=np.int64)
    previous = np.zeros((g.N_COLS, g.N_ROWS), dtype=bool)
    offsets = np.arange(-HOLD_RADIUS, HOLD_RADIUS + 1)
    for f in range(n_slots):
        # hold_in: over and a held cell of f - 1 within one column and one row
        near = previous | np.roll(previous, 1, axis=0) | np.roll(previous, -1, axis=0)
        spread = near.copy()
        spread[:, 1:] |= near[:, :-1]
        spread[:, :-1] |= near[:, 1:]
        hold_in = over[f] & spread

        # first unmasked peak per quadrant
        free = peak[f] & ~hold_in
        claimed = np.zeros((g.N_COLS, g.N_ROWS), dtype=bool)
        for q in range(g.N_QUADRANTS):
            owned = free[q * g.COLS_PER_QUADRANT:(q + 1) * g.COLS_PER_QUADRANT].reshape(-1)
            index = int(np.argmax(owned))
            if not owned[index]:
                continue
            col = q * g.COLS_PER_QUADRANT + index // g.N_ROWS
            row = index % g.N_ROWS
            sel_valid[f, q] = True
            sel_col[f, q] = col
            sel_row[f, q] = row
            rows = row + offsets
            rows = rows[(rows >= 0) & (rows < g.N_ROWS)]
            claimed[np.ix_((col + offsets) % g.N_COLS, rows)] = True

        # a neighbour's selection of the same find slot within the hold box, earlier in the
        # order (the quadrant before), takes the cluster: two local maxima astride a boundary
        raw_valid = sel_valid[f].copy()
        for q in range(g.N_QUADRANTS):
            before = (q - 1) % g.N_QUADRANTS
            if not (raw_valid[q] and raw_valid[before]):
                continue
            col_gap = (sel_col[f, q] - sel_col[f, before]) % g.N_COLS
            col_gap = min(col_gap, g.N_COLS - col_gap)
            if col_gap <= HOLD_RADIUS and abs(sel_row[f, q] - sel_row[f, before]) <= HOLD_RADIUS:
                sel_valid[f, q] = False

        previous = hold_in | (over[f] & claimed)
        hold[f] = previous
    return hold, sel_valid, sel_col, sel_row


def match_time(entry: int, t0: int) -> int | None:
    """t - t0 of a store entry that is a match for event time t0, else None (section 4.5).

    An entry matches when it is not empty and -256 <= t - t0 < 256, the slot difference taken
    modulo 1024 and sign-extended.
    """
    if (entry >> 1) & 3 == 0:
        return None
    slot = entry >> ENTRY_SLOT_SHIFT
    fine = (entry >> 3) & 0x1F
    slot_delta = (slot - (t0 >> 5)) % STORE_SLOT_MODULUS
    if slot_delta >= STORE_SLOT_MODULUS // 2:
        slot_delta -= STORE_SLOT_MODULUS
    delta_t = g.FINE_PER_SLOT * slot_delta + fine - (t0 & 0x1F)
    if not -MATCH_HALF_WINDOW <= delta_t < MATCH_HALF_WINDOW:
        return None
    return delta_t


def build_inputs(candidate: Candidate, centre: np.ndarray, alpha: np.ndarray) -> np.ndarray:
    """Inputs x[0..11] from the builder's lookup results (Specification, section 4.5)."""
    x = np.zeros(12, dtype=np.int64)
    for i in range(len(g.STEREO_SL)):
        best: tuple[int, int, int, int] | None = None  # (|dk|, dk, t - t0, lr)
        for j in range(g.BUILDER_SPAN):
            entry = int(candidate.build_entries[i, j])
            delta_t = match_time(entry, candidate.t0)
            if delta_t is None:
                continue
            lr = (entry >> 1) & 3
            dk = j - g.BUILDER_HALF_SPAN
            key = (abs(dk), dk, delta_t, lr)
            if best is None or key[:2] < best[:2]:
                best = key
        if best is not None:
            x[3 * i] = DRIFT_SCALE * best[2]
            x[3 * i + 1] = WIRE_SCALE * best[1] + LR_SCALE * LR_SIGN[best[3]]
        x[3 * i + 2] = alpha[candidate.row, i]
    return np.clip(x, X_MIN, X_MAX)


def stereo_occupancy(candidate: Candidate) -> int:
    """x[12] = 8*m - 240, m the matches among the 60 stereo lookups (section 4.5)."""
    matches = sum(match_time(int(entry), candidate.t0) is not None
                  for entry in candidate.build_entries.reshape(-1))
    return OCCUPANCY_SCALE * matches + OCCUPANCY_OFFSET


class TriggerModel:
    """Slot-by-slot model of the main path (Specification, sections 4 and 8.3)."""

    def __init__(self, params: ModelParams | None = None) -> None:
        self.params = params if params is not None else ModelParams()
        self.patterns = g.pattern_table()
        self.centre = g.builder_center_table()
        self.alpha = g.alpha_table()

    def find(self, records: np.ndarray) -> Trace:
        """Windows, finders, schedulers and builders up to the inputs x (sections 4.2-4.5)."""
        records = np.asarray(records, dtype=np.int64)
        n_slots = records.shape[0]
        maps = hit_maps(records)
        votes = hough_votes(maps, self.patterns)
        threshold = np.array([self.params.taken("FIND_THRESHOLD", local(f)) for f in range(n_slots)],
                             dtype=np.int64)
        over, peak = hough_peaks(votes, threshold)
        hold, sel_valid, sel_col, sel_row = select_and_hold(over, peak)
        trace = Trace(n_slots=n_slots, params=self.params, hitmaps=maps, votes=votes, over=over,
                      peak=peak, hold=hold, sel_valid=sel_valid, sel_col=sel_col,
                      sel_row=sel_row, candidates=[], drops=np.zeros((4, 3), dtype=np.int64))
        self._schedule_and_build(records, trace)
        return trace

    def _schedule_and_build(self, records: np.ndarray, trace: Trace) -> None:
        """Scheduler and builder lookups, slot by slot (sections 4.2, 4.4 and 4.5)."""
        n_slots = records.shape[0]
        stores = [SegmentStore(g.N_SL[sl]) for sl in range(g.N_SUPERLAYERS)]
        admitted_slots: list[list[int]] = [[] for _ in range(g.N_QUADRANTS)]
        building: list[Candidate] = []
        empty = np.zeros(g.N_LANES, dtype=np.int64)
        for slot in range(n_slots + g.BUILT_DELAY):
            data_slot = slot - g.L_RX
            for sl in range(g.N_SUPERLAYERS):
                link_records = (records[data_slot, g.LINK_OF_SL[sl]]
                                if 0 <= data_slot < n_slots else empty)
                stores[sl].begin_slot(data_slot, link_records)

            # scheduler: event time in f + 9, admission in f + 10
            f = slot - g.FIND_DELAY
            if 0 <= f < n_slots:
                for q in range(g.N_QUADRANTS):
                    if not trace.sel_valid[f, q]:
                        continue
                    candidate = Candidate(quadrant=q, find_slot=f, col=int(trace.sel_col[f, q]),
                                          row=int(trace.sel_row[f, q]))
                    self._event_time(candidate, stores)
                    self._admit(candidate, admitted_slots[q], trace)
                    trace.candidates.append(candidate)
                    if candidate.status == ADMITTED:
                        building.append(candidate)

            # builder: id j in cycle j mod 5 of e + 18 + j div 5
            for candidate in building:
                step = slot - (candidate.event_slot + g.BUILD_DELAY)
                if not 0 <= step <= (g.BUILDER_SPAN - 1) // 5:
                    continue
                for j in range(5 * step, min(5 * step + 5, g.BUILDER_SPAN)):
                    for i, sl in enumerate(g.STEREO_SL):
                        k_c = int(self.centre[candidate.col, candidate.row, i])
                        seg_id = (k_c - g.BUILDER_HALF_SPAN + j) % g.N_SL[sl]
                        candidate.build_entries[i, j] = stores[sl].lookup_entry(seg_id, j % 5)
                if 5 * step + 5 >= g.BUILDER_SPAN:
                    candidate.x = build_inputs(candidate, self.centre, self.alpha)
                    candidate.occupancy = stereo_occupancy(candidate)
                    candidate.built = True
            building = [c for c in building if not c.built]

            for store in stores:
                store.end_slot()

    def _event_time(self, candidate: Candidate, stores: list[SegmentStore]) -> None:
        """t0 from the counted records of the pattern (Specification, section 4.4)."""
        f = candidate.find_slot
        best = -1
        for a, sl in enumerate(g.AXIAL_SL):
            lo, width = (int(v) for v in self.patterns[candidate.col, candidate.row, a])
            for j in range(width):
                seg_id = (lo + j) % g.N_SL[sl]
                slot, fine, lr, prio = stores[sl].lookup(seg_id, j)
                if slot >= 0:
                    candidate.sched_entries[a, j] = pack_entry(slot, fine, lr, prio)
                if slot < 0 or lr == 0 or not f - g.D + 1 <= slot <= f:
                    continue
                candidate.counted.append((sl, slot, seg_id, fine))
                t = g.FINE_PER_SLOT * slot + fine
                if best < 0 or t < best:
                    best = t
        candidate.t0 = best
        candidate.event_slot = best >> 5 if best >= 0 else -1

    def _admit(self, candidate: Candidate, admitted: list[int], trace: Trace) -> None:
        """Admission or drop by cause (Specification, section 4.4)."""
        q = candidate.quadrant
        if candidate.t0 < 0:
            candidate.status = DROP_NO_T0
        elif any(abs(candidate.event_slot - e) < g.ENGINE_SPACING for e in admitted):
            candidate.status = DROP_BUSY
        elif candidate.event_slot + g.BUILD_DELAY <= candidate.find_slot + g.ADMIT_DELAY:
            candidate.status = DROP_LATE
        else:
            candidate.status = ADMITTED
            candidate.page = self.params.page_of(candidate.event_slot)
            admitted.append(candidate.event_slot)
        if candidate.status != ADMITTED:
            trace.drops[q, DROP_CAUSES.index(candidate.status)] += 1

    def network(self, trace: Trace) -> None:
        """Fitter and classifier outputs of every built candidate (sections 4.7 and 4.8).

        The shipping image runs its 12-input fitter, the upgrade image its 13-input fitter and
        classifier; the weights must have the image's input count.
        """
        built = [c for c in trace.candidates if c.built]
        if not built:
            return
        fitter, classifier = self.params.image_weights()
        count = self.params.inputs()
        x = np.stack([c.inputs(count) for c in built])
        pages = np.array([c.page for c in built], dtype=np.int64)
        z0, theta = network.fitter_forward(x, fitter, pages)
        score = (network.classifier_forward(x, classifier, pages) if self.params.upgrade
                 else np.zeros(len(built), dtype=np.int64))
        for index, candidate in enumerate(built):
            candidate.z0 = int(z0[index])
            candidate.theta = int(theta[index])
            candidate.score = int(score[index])

    def decide(self, trace: Trace) -> None:
        """Decision per event slot and F per output slot (Specification, sections 1.5, 4.9)."""
        built = [c for c in trace.candidates if c.built]
        results = [Result(c.quadrant, c.event_slot, c.z0, c.theta, c.score) for c in built]
        outcome = decide_all(results, trace.n_slots, self.params)
        for candidate, p, u, low in zip(built, outcome.passed, outcome.ungated, outcome.low_flags):
            candidate.passed = bool(p)
            candidate.ungated = bool(u)
            candidate.low = bool(low)
        trace.decision = outcome.decision
        trace.F = outcome.F
        trace.low = outcome.low
        trace.low_bit = outcome.low_bit
        trace.low_count = outcome.low_count
        trace.low_conditions = outcome.low_conditions
        trace.low_bits = outcome.low_bits

    def run(self, records: np.ndarray, timing: np.ndarray | None = None) -> Trace:
        """Model a run from its link records (n_slots, 8, 3) (Specification, sections 4 and 7.2).

        ``timing`` is accepted for the readout, which this image does not build; accepts do not
        change F.
        """
        trace = self.find(records)
        self.network(trace)
        self.decide(trace)
        return trace


class Result(NamedTuple):
    """Engine result handed to the decision (Specification, section 4.9)."""

    quadrant: int
    event_slot: int
    z0: int
    theta: int
    score: int


@dataclass
class Prescale:
    """State of the low-threshold prescale in the decision unit (Specification, section 4.9).

    ``count`` is n; ``previous`` the LOW_PRESCALE taken for the event slot before (None after a
    reset); ``conditions`` and ``bits`` are LOW_CONDITIONS and LOW_BITS.
    """

    count: int = 0
    previous: int | None = None
    conditions: int = 0
    bits: int = 0

    def update(self, low: bool, prescale: int, run: bool = True, reset: bool = False) -> int:
        """One update at the end of phase 1 of local slot e + 35; returns bit 3 of event slot e.

        ``prescale`` is LOW_PRESCALE as taken for e, ``run`` the run state and ``reset`` a clk125
        reset in that cycle.
        """
        if reset:
            self.count = self.conditions = self.bits = 0
            self.previous = None
            return 0
        prescale %= PRESCALE_MODULUS
        count = self.count if prescale == self.previous else 0
        self.previous = prescale
        if not run:
            self.count = 0
            return 0
        if low:
            self.conditions = (self.conditions + 1) % LOW_COUNTER_MODULUS
        if not low or prescale == 0:
            self.count = count if prescale else 0
            return 0
        if count + 1 == prescale:
            self.count = 0
            self.bits = (self.bits + 1) % LOW_COUNTER_MODULUS
            return 1
        self.count = count + 1
        return 0


class Decision(NamedTuple):
    """Everything the decision unit gives for one run (Specification, sections 1.5, 4.9).

    decision (n_slots, 3) bits 0..2 per model event slot; F of the frame sent in model slot i
    (event slot i - 40; before the first event slot only run, image and e mod 16); per result
    its pass, ungated and low flags; per model event slot e the low condition, bit 3, and n,
    LOW_CONDITIONS and LOW_BITS after the update of e. The low fields are zero in the shipping
    image.
    """

    decision: np.ndarray
    F: list[int]
    passed: list[bool]
    ungated: list[bool]
    low_flags: list[bool]
    low: np.ndarray
    low_bit: np.ndarray
    low_count: np.ndarray
    low_conditions: np.ndarray
    low_bits: np.ndarray


def decide_all(results: list[Result], n_slots: int, params: ModelParams) -> Decision:
    """Decision bits per event slot and F per output slot (Specification, sections 1.5, 4.9).

    The score is 0 in the shipping image. The prescale runs over the event slots 0 to
    n_slots - 1 in the run state from its first slot, so n starts at 0 (section 4.9).
    """
    upgrade = params.upgrade
    image = int(upgrade)
    by_slot: dict[int, list[tuple[Result, bool, bool]]] = {}
    passing = np.zeros(n_slots, dtype=np.int64)
    low = np.zeros(n_slots, dtype=bool)
    passed_flags: list[bool] = []
    ungated_flags: list[bool] = []
    low_flags: list[bool] = []
    for result in results:
        event = local(result.event_slot)
        ungated = abs(result.z0) <= params.taken("Z_CUT", event)
        passed = ungated and (not upgrade or result.score >= params.taken("S_CUT", event))
        is_low = upgrade and (abs(result.z0) <= params.taken("Z_LOW", event)
                              and result.score >= params.taken("S_LOW", event))
        passed_flags.append(passed)
        ungated_flags.append(ungated)
        low_flags.append(bool(is_low))
        by_slot.setdefault(result.event_slot, []).append((result, passed, ungated))
        if passed and 0 <= result.event_slot < n_slots:
            passing[result.event_slot] += 1
        if is_low and 0 <= result.event_slot < n_slots:
            low[result.event_slot] = True

    # prescale count and counters, one update per event slot
    low_bit = np.zeros(n_slots, dtype=np.int64)
    low_count = np.zeros(n_slots, dtype=np.int64)
    low_conditions = np.zeros(n_slots, dtype=np.int64)
    low_bits = np.zeros(n_slots, dtype=np.int64)
    if upgrade:
        prescale = Prescale()
        for e in range(n_slots):
            low_bit[e] = prescale.update(bool(low[e]), params.taken("LOW_PRESCALE", local(e)))
            low_count[e] = prescale.count
            low_conditions[e] = prescale.conditions
            low_bits[e] = prescale.bits

    decision = np.zeros((n_slots, 3), dtype=np.int64)
    fields: list[int] = []
    for out_slot in range(n_slots):
        e = out_slot - g.OUTPUT_DELAY
        if e < 0:
            fields.append(frames.empty_f(image, e))
            continue
        summaries = [0, 0, 0, 0]
        vertex = any_ungated = 0
        for result, passed, ungated in by_slot.get(e, []):
            vertex |= int(passed)
            any_ungated |= int(ungated)
            score = result.score if upgrade else 0
            summaries[result.quadrant] = frames.pack_summary(frames.QuadrantSummary(
                1, int(passed), result.z0, result.theta, score))
        w_mult = params.taken("W_MULT", local(e))
        window = int(passing[max(e - w_mult, 0):e + 1].sum())
        two_track = int(bool(vertex) and window >= 2)
        decision[e] = (vertex, two_track, any_ungated)
        fields.append(frames.pack_f(vertex, two_track, any_ungated, image, e, summaries,
                                    int(low_bit[e])))
    return Decision(decision, fields, passed_flags, ungated_flags, low_flags, low, low_bit,
                    low_count, low_conditions, low_bits)


def decide_events(results: list[Result], n_slots: int, params: ModelParams
                  ) -> tuple[np.ndarray, list[int], list[bool], list[bool]]:
    """Decision bits, F and the pass and ungated flags per result (see decide_all)."""
    outcome = decide_all(results, n_slots, params)
    return outcome.decision, outcome.F, outcome.passed, outcome.ungated


def both_images(records: np.ndarray, params: ModelParams) -> tuple[Trace, Trace]:
    """Shipping and upgrade traces of one run, with the registers of ``params``.

    The windows, finders, schedulers and builders run once; each image then runs its own
    networks and decision on its own copy of the candidates (sections 4.2-4.9).
    """
    shipping_params = copy.copy(params)
    shipping_params.upgrade = False
    upgrade_params = copy.copy(params)
    upgrade_params.upgrade = True
    shipping_model = TriggerModel(shipping_params)
    shipping = shipping_model.find(records)
    upgrade = copy.deepcopy(shipping)
    upgrade.params = upgrade_params
    upgrade_model = TriggerModel(upgrade_params)
    for image_model, trace in ((shipping_model, shipping), (upgrade_model, upgrade)):
        image_model.network(trace)
        image_model.decide(trace)
    return shipping, upgrade


def match_cell(candidates: list[Candidate], tracks: list) -> np.ndarray:
    """Track whose Hough cell is within one column and one row of the candidate's cell.

    The fake definition of Specification, section 9, read with the collision slot of the track
    in [e - D + 1, e]; the nearest cell wins, then the latest collision. Returns -1 for a fake.
    """
    match = np.full(len(candidates), -1, dtype=np.int64)
    by_slot: dict[int, list] = {}
    for track in tracks:
        by_slot.setdefault(track.event_slot, []).append(track)
    for index, candidate in enumerate(candidates):
        best: tuple[int, int] | None = None
        for e in range(candidate.event_slot, candidate.event_slot - g.D, -1):
            for track in by_slot.get(e, []):
                dc = (track.col - candidate.col + g.N_COLS // 2) % g.N_COLS - g.N_COLS // 2
                dr = track.row - candidate.row
                if abs(dc) > 1 or abs(dr) > 1:
                    continue
                key = (abs(dc) + abs(dr), candidate.event_slot - e)
                if best is None or key < best:
                    best = key
                    match[index] = track.index
    return match


def match_hits(candidates: list[Candidate], records: np.ndarray, source: np.ndarray,
               minimum: int = MATCH_MIN_RECORDS) -> np.ndarray:
    """Track that made most of the axial records counted for t0, -1 for a fake.

    A candidate belongs to a track when at least ``minimum`` of its counted records (one per
    axial superlayer at most) were made by that track (generator provenance, section 2.4).
    """
    match = np.full(len(candidates), -1, dtype=np.int64)
    for index, candidate in enumerate(candidates):
        votes: dict[int, set[int]] = {}
        for sl, data_slot, seg_id, fine in candidate.counted:
            link = g.LINK_OF_SL[sl]
            for lane in range(g.N_LANES):
                fields = frames.unpack_record(int(records[data_slot, link, lane]))
                origin = int(source[data_slot, link, lane])
                if fields.valid and fields.seg_id == seg_id and fields.fine == fine and origin >= 0:
                    votes.setdefault(origin, set()).add(sl)
        if votes:
            track, superlayers = max(votes.items(), key=lambda item: (len(item[1]), -item[0]))
            if len(superlayers) >= minimum:
                match[index] = track
    return match


@dataclass
class Features:
    """Builder inputs of admitted candidates with their truth (Specification, sections 4.5, 9).

    X (n, 12) int64; occupancy (n,) x[12] of the upgrade image; quadrant, event_slot, col, row,
    t0, page (n,) int64; track (n,) index of the
    true track that made at least two of the counted axial records, or -1 (fake); cell_track (n,)
    the track matched by the cell rule of section 9 (see match_cell), or -1; kind (n,) the kind
    of ``track`` or -1; z0_true (cm), theta_true (rad) (n,) float64, NaN for fakes.
    """

    X: np.ndarray
    occupancy: np.ndarray
    quadrant: np.ndarray
    event_slot: np.ndarray
    col: np.ndarray
    row: np.ndarray
    t0: np.ndarray
    page: np.ndarray
    track: np.ndarray
    cell_track: np.ndarray
    kind: np.ndarray
    z0_true: np.ndarray
    theta_true: np.ndarray

    def inputs(self, count: int = network.INPUTS) -> np.ndarray:
        """(n, count) network inputs: x[0..11], with x[12] appended when ``count`` is 13."""
        if count == network.INPUTS:
            return self.X
        return np.concatenate([self.X, self.occupancy.reshape(-1, 1)], axis=1)


def features(run, params: ModelParams | None = None) -> Features:
    """Builder inputs of every built candidate of a generated run, with truth (section 9).

    ``run`` is a krump.generator.Run; no network is evaluated.
    """
    trace = TriggerModel(params).find(run.records)
    built = [c for c in trace.candidates if c.built]
    match = match_hits(built, run.records, run.source)
    n = len(built)

    def column(name: str) -> np.ndarray:
        return np.array([getattr(c, name) for c in built], dtype=np.int64).reshape(n)

    kind = np.array([run.truth[m].kind if m >= 0 else -1 for m in match], dtype=np.int64)
    z0_true = np.array([run.truth[m].z0 if m >= 0 else np.nan for m in match], dtype=np.float64)
    theta_true = np.array([run.truth[m].theta if m >= 0 else np.nan for m in match],
                          dtype=np.float64)
    X = (np.stack([c.x for c in built]) if n else np.zeros((0, 12), dtype=np.int64))
    return Features(X=X, occupancy=column("occupancy"), quadrant=column("quadrant"), event_slot=column("event_slot"),
                    col=column("col"), row=column("row"), t0=column("t0"), page=column("page"),
                    track=match, cell_track=match_cell(built, run.truth), kind=kind.reshape(n), z0_true=z0_true.reshape(n),
                    theta_true=theta_true.reshape(n))
