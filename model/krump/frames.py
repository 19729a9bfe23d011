"""Lane words, segment records, training words, timing payloads and output frames.

Specification, section 1 (1.1 lane word, 1.2 segment record, 1.3 training word and acquisition,
1.4 timing payload, 1.5 output field vector F and lane payloads).
"""

from __future__ import annotations

from typing import NamedTuple, Sequence

import numpy as np

# Lane word (section 1.1)
WORD_BITS: int = 20
WORD_MASK: int = (1 << WORD_BITS) - 1
PAYLOAD_BITS: int = 18
PAYLOAD_MASK: int = (1 << PAYLOAD_BITS) - 1
TAG_BIT: int = 19
PARITY_BIT: int = 18
KIND_DATA: int = 0b10
KIND_TRAINING: int = 0b01
KIND_IDLE: int = 0b00

# Segment record (section 1.2)
LR_LEFT: int = 0b01
LR_RIGHT: int = 0b10
LR_UNDECIDED: int = 0b11
TAG_MODULUS: int = 8

# Training word (section 1.3)
TRAINING_COUNTER_MODULUS: int = 256
ACQUISITION_WORDS: int = 3

# Timing payload (section 1.4)
COMMAND_NONE: int = 0
COMMAND_TRAINING: int = 1

# Output frame (section 1.5)
F_BITS: int = 68
F_LANES: int = 4
F_LANE_BITS: int = 17
SUMMARY_BITS: int = 13
SUMMARY_BASE: int = 16
F_LOW_BIT: int = 3
F_RUN_BIT: int = 8
F_IMAGE_BIT: int = 9
F_EVENT_SHIFT: int = 12
F_EVENT_MODULUS: int = 16
Z0_SUMMARY_SHIFT: int = 3
THETA_SUMMARY_SHIFT: int = 7
SCORE_SUMMARY_SHIFT: int = 6


def parity(value: int) -> int:
    """Parity of an integer: 1 when it has an odd number of set bits."""
    return bin(value).count("1") & 1


def encode_lane_word(tag: int, payload: int) -> int:
    """20-bit lane word {tag, parity, payload} with even parity over all 20 bits.

    Specification, section 1.1.
    """
    body = ((tag & 1) << TAG_BIT) | (payload & PAYLOAD_MASK)
    return body | (parity(body) << PARITY_BIT)


class LaneWord(NamedTuple):
    """Fields of a received lane word (Specification, section 1.1)."""

    tag: int
    payload: int
    parity_ok: bool
    kind: int  # payload bits 17..16; 1x data, 01 training, 00 idle


def decode_lane_word(word: int) -> LaneWord:
    """Split a 20-bit lane word into tag, payload, parity check and kind (section 1.1)."""
    word &= WORD_MASK
    payload = word & PAYLOAD_MASK
    return LaneWord(tag=(word >> TAG_BIT) & 1, payload=payload,
                    parity_ok=parity(word) == 0, kind=payload >> 16)


def is_data(payload: int) -> bool:
    """Payload bit 17 set: a data word (Specification, section 1.1)."""
    return bool((payload >> 17) & 1)


def word_bits(word: int) -> np.ndarray:
    """The 20 bits of a lane word in sending order, most significant bit first (section 1.1)."""
    return np.array([(word >> (WORD_BITS - 1 - k)) & 1 for k in range(WORD_BITS)], dtype=np.uint8)


def serialise(words: Sequence[int]) -> np.ndarray:
    """Bit stream of consecutive lane words, each sent MSB first (section 1.1)."""
    words_array = np.asarray(words, dtype=np.int64)
    shifts = np.arange(WORD_BITS - 1, -1, -1, dtype=np.int64)
    return ((words_array[:, np.newaxis] >> shifts) & 1).astype(np.uint8).reshape(-1)


def ddr_groups(bits: np.ndarray) -> np.ndarray:
    """4-bit IDDRX2F/ODDRX2F groups of a bit stream, bit 0 of a group the earliest bit.

    Specification, sections 3.1 and 4.10. The stream length must be a multiple of 4.
    """
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 4)
    return (bits << np.arange(4, dtype=np.int64)).sum(axis=1)


def word_at(bits: np.ndarray, start: int) -> int:
    """20-bit word read from a bit stream starting at bit index ``start``."""
    value = 0
    for bit in bits[start:start + WORD_BITS]:
        value = (value << 1) | int(bit)
    return value


class Record(NamedTuple):
    """Segment record fields (Specification, section 1.2)."""

    valid: int
    seg_id: int
    fine: int
    lr: int
    prio: int


def pack_record(valid: int, seg_id: int, fine: int, lr: int, prio: int) -> int:
    """18-bit segment record {valid, id[8:0], fine[4:0], lr[1:0], prio} (section 1.2)."""
    return (((valid & 1) << 17) | ((seg_id & 0x1FF) << 8) | ((fine & 0x1F) << 3)
            | ((lr & 3) << 1) | (prio & 1))


def unpack_record(record: int) -> Record:
    """Fields of an 18-bit segment record (Specification, section 1.2)."""
    return Record(valid=(record >> 17) & 1, seg_id=(record >> 8) & 0x1FF,
                  fine=(record >> 3) & 0x1F, lr=(record >> 1) & 3, prio=record & 1)


def unpack_records(records: np.ndarray) -> dict[str, np.ndarray]:
    """Vectorised unpack_record: arrays valid, seg_id, fine, lr, prio (section 1.2)."""
    r = np.asarray(records, dtype=np.int64)
    return {"valid": (r >> 17) & 1, "seg_id": (r >> 8) & 0x1FF, "fine": (r >> 3) & 0x1F,
            "lr": (r >> 1) & 3, "prio": r & 1}


def link_lane_words(records: Sequence[int], data_slot: int) -> list[int]:
    """Three lane words of a front-end link for one data slot (sections 1.1, 1.2).

    Lane k carries tag bit k of ``data_slot mod 8``; an absent record is an idle word.
    """
    tag = data_slot % TAG_MODULUS
    return [encode_lane_word((tag >> lane) & 1, int(records[lane]) & PAYLOAD_MASK)
            for lane in range(len(records))]


def remove_lanes(records: np.ndarray, lanes: Sequence[int]) -> np.ndarray:
    """Copy of link records (slots, links, lanes) with the given lanes empty.

    A lane ``3*link + k`` marked down by the TRAIN time-out delivers no records (Specification,
    sections 3.1 and 7.2); its column reads as 0, the other lanes are unchanged.
    """
    kept = np.array(records, dtype=np.int64, copy=True)
    lanes_per_link = kept.shape[2]
    for lane in lanes:
        kept[:, lane // lanes_per_link, lane % lanes_per_link] = 0
    return kept


def training_payload(counter: int, flags: int = 0) -> int:
    """Training payload {01, n[7:0], flags[3:0], ~n[3:0]} (Specification, section 1.3)."""
    counter &= 0xFF
    return ((KIND_TRAINING << 16) | (counter << 8) | ((flags & 0xF) << 4)
            | (~counter & 0xF))


def training_word(counter: int, lane: int, flags: int = 0) -> int:
    """Training word of lane ``lane``: tag = bit ``lane`` of the counter (section 1.3)."""
    return encode_lane_word(((counter & 0xFF) >> lane) & 1, training_payload(counter, flags))


def output_training_flags(sync_req: int, train_req: int) -> int:
    """Flags {0, 0, sync_req, train_req} of the output link's training words (section 1.3)."""
    return ((sync_req & 1) << 1) | (train_req & 1)


def training_counter(word: int, lane: int) -> int:
    """Counter n of a word that passes the single-word training check, else -1.

    Specification, section 1.3: even parity, bits 17..16 = 01, bits 3..0 = ~bits 11..8 and
    tag = bit ``lane`` of n.
    """
    word &= WORD_MASK
    if parity(word):
        return -1
    if (word >> 16) & 3 != KIND_TRAINING:
        return -1
    counter = (word >> 8) & 0xFF
    if word & 0xF != (~counter) & 0xF:
        return -1
    if (word >> TAG_BIT) & 1 != (counter >> lane) & 1:
        return -1
    return counter


def acquisition_check(words: Sequence[int], lane: int) -> bool:
    """Three consecutive words pass the acquisition check of Specification, section 1.3.

    Each is a training word with correct parity, complement field and tag, and the counters are
    n, n+1, n+2 modulo 256.
    """
    if len(words) != ACQUISITION_WORDS:
        raise ValueError("acquisition needs exactly three words")
    counters = [training_counter(w, lane) for w in words]
    if min(counters) < 0:
        return False
    return all(counters[k] == (counters[0] + k) % TRAINING_COUNTER_MODULUS
               for k in range(ACQUISITION_WORDS))


def find_alignment(bits: np.ndarray, lane: int, start: int = 0) -> int:
    """First bit offset 0..19 at which three words from ``start`` pass acquisition, else -1.

    Specification, section 3.1 step 2 (offsets tried in order).
    """
    for offset in range(WORD_BITS):
        base = start + offset
        if base + ACQUISITION_WORDS * WORD_BITS > len(bits):
            break
        words = [word_at(bits, base + k * WORD_BITS) for k in range(ACQUISITION_WORDS)]
        if acquisition_check(words, lane):
            return offset
    return -1


class TimingPayload(NamedTuple):
    """Timing link payload fields (Specification, section 1.4)."""

    accept: int
    sync: int
    command: int


def pack_timing(accept: int, sync: int = 0, command: int = COMMAND_NONE) -> int:
    """18-bit timing payload {1, accept, sync, command[2:0], 12'b0} (section 1.4)."""
    return (1 << 17) | ((accept & 1) << 16) | ((sync & 1) << 15) | ((command & 7) << 12)


def unpack_timing(payload: int) -> TimingPayload:
    """Fields of a timing payload (Specification, section 1.4)."""
    return TimingPayload(accept=(payload >> 16) & 1, sync=(payload >> 15) & 1,
                         command=(payload >> 12) & 7)


def saturate(value: int, bits: int) -> int:
    """Saturate an integer to the signed range of ``bits`` bits."""
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(int(value), low), high)


class QuadrantSummary(NamedTuple):
    """Per-quadrant result of one event slot (Specification, sections 1.5 and 4.9)."""

    valid: int
    passed: int
    z0: int      # signed 10-bit, 0.25 cm
    theta: int   # signed 10-bit, 0.25 deg, theta - 90 deg
    score: int   # unsigned 8-bit, 0 in the shipping image


EMPTY_SUMMARY = QuadrantSummary(0, 0, 0, 0, 0)


def pack_summary(summary: QuadrantSummary) -> int:
    """13-bit quadrant summary, LSB first: valid, pass, z0 >>> 3 (6), theta >>> 7 (3), score >> 6.

    Specification, section 1.5. An invalid summary packs to zero.
    """
    if not summary.valid:
        return 0
    z_field = saturate(summary.z0 >> Z0_SUMMARY_SHIFT, 6) & 0x3F
    theta_field = saturate(summary.theta >> THETA_SUMMARY_SHIFT, 3) & 0x7
    score_field = (int(summary.score) >> SCORE_SUMMARY_SHIFT) & 3
    return 1 | ((summary.passed & 1) << 1) | (z_field << 2) | (theta_field << 8) | (score_field << 11)


class FieldVector(NamedTuple):
    """Decoded output field vector F (Specification, section 1.5)."""

    vertex: int
    two_track: int
    ungated: int
    run: int
    image: int
    event_mod16: int
    summaries: tuple[int, int, int, int]  # packed 13-bit summaries
    low: int = 0


def pack_f(vertex: int, two_track: int, ungated: int, image: int, event_slot: int,
           summaries: Sequence[int], low: int = 0) -> int:
    """68-bit field vector F of a data frame; run bit set (Specification, section 1.5).

    ``summaries`` are the four packed 13-bit quadrant summaries; ``low`` is bit 3, the
    prescaled low-threshold bit of the upgrade image.
    """
    value = (vertex & 1) | ((two_track & 1) << 1) | ((ungated & 1) << 2)
    value |= (low & 1) << F_LOW_BIT
    value |= 1 << F_RUN_BIT
    value |= (image & 1) << F_IMAGE_BIT
    value |= (event_slot % F_EVENT_MODULUS) << F_EVENT_SHIFT
    for q, summary in enumerate(summaries):
        value |= (int(summary) & ((1 << SUMMARY_BITS) - 1)) << (SUMMARY_BASE + SUMMARY_BITS * q)
    return value


def unpack_f(value: int) -> FieldVector:
    """Fields of a 68-bit field vector (Specification, section 1.5)."""
    summaries = tuple((value >> (SUMMARY_BASE + SUMMARY_BITS * q)) & ((1 << SUMMARY_BITS) - 1)
                      for q in range(4))
    return FieldVector(vertex=value & 1, two_track=(value >> 1) & 1, ungated=(value >> 2) & 1,
                       run=(value >> F_RUN_BIT) & 1, image=(value >> F_IMAGE_BIT) & 1,
                       event_mod16=(value >> F_EVENT_SHIFT) & 0xF,
                       summaries=summaries,  # type: ignore[arg-type]
                       low=(value >> F_LOW_BIT) & 1)


def empty_f(image: int, event_slot: int) -> int:
    """F of an event slot without candidates: run, image and e mod 16 only (section 4.10)."""
    return pack_f(0, 0, 0, image, event_slot, (0, 0, 0, 0))


def output_lane_payloads(value: int) -> list[int]:
    """Lane k payload = {1'b1, F[17k+16 : 17k]} for k = 0..3 (Specification, section 1.5)."""
    return [(1 << 17) | ((value >> (F_LANE_BITS * k)) & ((1 << F_LANE_BITS) - 1))
            for k in range(F_LANES)]


def f_from_lane_payloads(payloads: Sequence[int]) -> int:
    """Inverse of output_lane_payloads (Specification, section 1.5)."""
    value = 0
    for k, payload in enumerate(payloads):
        value |= (int(payload) & ((1 << F_LANE_BITS) - 1)) << (F_LANE_BITS * k)
    return value


def output_lane_words(value: int, local_slot: int) -> list[int]:
    """Four output lane words of a data frame sent in ``local_slot`` (section 1.5).

    Lane k's tag is bit k of the local slot counter.
    """
    return [encode_lane_word((local_slot >> k) & 1, payload)
            for k, payload in enumerate(output_lane_payloads(value))]
