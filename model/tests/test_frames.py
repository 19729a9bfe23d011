"""Lane words, training acquisition and output frames (Specification, sections 1.1-1.5)."""

from __future__ import annotations

import numpy as np

import reference as ref

TRAINING_LANES = (0, 1, 2, 3)
WRONG_OFFSETS = range(1, 20)


def training_windows(lane: int, offset: int, index: int) -> np.ndarray:
    """Window `index` (0..2) at a bit offset of a training stream, for every counter start n
    (axis 0) and every flag value of the two words it spans (axes 1 and 2).

    The stream carries counters n, n+1, n+2, n+3 on one lane (Specification, section 1.3).
    """
    n = np.arange(256).reshape(256, 1, 1) + index
    flags_first = np.arange(16).reshape(1, 16, 1)
    flags_second = np.arange(16).reshape(1, 1, 16)
    words = np.vectorize(ref.training_word)
    first = words(n, lane, flags_first).astype(np.int64)
    second = words(n + 1, lane, flags_second).astype(np.int64)
    return (((first << 20) | second) >> (20 - offset)) & ref.WORD_MASK


def count_false_locks(lane: int, offset: int) -> int:
    """Number of (n, flags of the four words) at which a wrong offset passes the acquisition
    check of Specification, section 1.3 (three windows, counters n', n'+1, n'+2)."""
    c0, c1, c2 = (ref.training_counter_array(training_windows(lane, offset, i), lane)
                  for i in range(3))
    c0 = c0[:, :, :, None, None]
    c1 = c1[:, None, :, :, None]
    c2 = c2[:, None, None, :, :]
    passes = (c0 >= 0) & (c1 == (c0 + 1) % 256) & (c2 == (c0 + 2) % 256)
    return int(passes.sum())


def test_training_alignment_unique() -> None:
    """Exhaustive uniqueness of training alignment (Specification, section 1.3; DR-7).

    For every wrong bit offset 1..19, every counter start n (256) and every flag value of each
    of the four words that three consecutive windows span (16^4), at least one window fails
    the check; for lanes 0..3 (front-end lanes 0..2, timing lane 0, output lanes 0..3). The
    right offset passes for every n and flag value. The per-window check is the independent
    reading in reference.training_counter_array; the model's own check is compared with it
    in test_model_training_check_matches_reference.
    Seen to fail once with the counter-sequence condition dropped from the joint check (three
    windows that each pass the per-word check): lane 0 offset 3 then passes for 960 cases.
    Dropping the complement check or the parity check alone still leaves the alignment unique.
    """
    false_locks = {}
    for lane in TRAINING_LANES:
        for offset in WRONG_OFFSETS:
            count = count_false_locks(lane, offset)
            if count:
                false_locks[(lane, offset)] = count
    assert false_locks == {}
    for lane in TRAINING_LANES:
        n = np.arange(256)
        for flags in range(16):
            words = np.array([ref.training_word(int(v), lane, flags) for v in n])
            assert np.array_equal(ref.training_counter_array(words, lane), n)


def crafted_stream(first_payload: int, slots: int) -> list[int]:
    """Lane 0 data stream alternating 0x00000 and 0x20001, tag = bit 0 of the slot."""
    payloads = (first_payload, first_payload ^ 0x20001)
    return [ref.lane_word(s & 1, payloads[s & 1]) for s in range(slots)]


def test_dr7_payload_passes_parity_and_tag_off_by_two() -> None:
    """The design-review DR-7 payload (lane 0 alternating 0x00000, 0x20001) passes parity and
    the alternating tag at a wrong offset two bits off, for 64 slots, and the words seen there
    are idle words, so run-mode monitoring sees no error; the training check rejects it at
    every offset (Specification, section 1.3).

    Seen to fail once with the stream built with the even-parity bit inverted.
    """
    for first in (0x00000, 0x20001):
        stream = crafted_stream(first, 70)
        passing = []
        for offset in range(20):
            windows = [ref.window_at(stream, i, offset) for i in range(64)]
            parity_ok = all(ref.parity(w) == 0 for w in windows)
            tags = [w >> 19 for w in windows]
            alternating = all(tags[i] != tags[i + 1] for i in range(63))
            kinds_ok = all((w >> 17) & 1 or (w >> 16) & 3 == 0 for w in windows)
            if parity_ok and alternating and kinds_ok:
                passing.append(offset)
            for lane in TRAINING_LANES:
                assert not ref.acquisition_passes(windows[:3], lane)
        assert 0 in passing
        assert 2 in passing


def test_lane_word_round_trip_and_parity() -> None:
    """Lane word encode/decode: tag, payload and even parity round trip, and every single-bit
    error is caught by the parity check (Specification, section 1.1).

    Seen to fail once with frames.PARITY_BIT monkeypatched to 17.
    """
    from krump import frames
    rng = np.random.default_rng(10)
    for _ in range(2000):
        tag = int(rng.integers(2))
        payload = int(rng.integers(1 << 18))
        word = frames.encode_lane_word(tag, payload)
        assert word == ref.lane_word(tag, payload)
        assert ref.parity(word) == 0
        decoded = frames.decode_lane_word(word)
        assert (decoded.tag, decoded.payload, decoded.parity_ok) == (tag, payload, True)
        assert decoded.kind == payload >> 16
        bit = int(rng.integers(20))
        assert not frames.decode_lane_word(word ^ (1 << bit)).parity_ok


def test_segment_record_round_trip() -> None:
    """Segment record fields at their specified bits (Specification, section 1.2).

    Seen to fail once with the fine field packed at bit 4.
    """
    from krump import frames
    rng = np.random.default_rng(11)
    for _ in range(2000):
        fields = (1, int(rng.integers(352)), int(rng.integers(32)), int(rng.integers(1, 4)),
                  int(rng.integers(2)))
        packed = frames.pack_record(*fields)
        assert packed == ref.segment_payload(*fields)
        assert tuple(frames.unpack_record(packed)) == fields
        assert frames.is_data(packed)


def test_link_lane_words_tag_bits() -> None:
    """Lane k of a front-end link carries tag bit k of the data slot mod 8 (section 1.2).

    Seen to fail once with frames.TAG_MODULUS monkeypatched to 4.
    """
    from krump import frames
    records = [ref.segment_payload(1, 5, 3, 1, 0), ref.segment_payload(1, 9, 0, 2, 1), 0]
    for slot in range(40):
        words = frames.link_lane_words(records, slot)
        for lane in range(3):
            assert words[lane] == ref.lane_word(((slot % 8) >> lane) & 1, records[lane])


def test_timing_payload_round_trip() -> None:
    """Timing payload: bit 17 = 1, accept 16, sync 15, command 14..12 (section 1.4).

    Seen to fail once with the sync bit packed at bit 14.
    """
    from krump import frames
    for accept in range(2):
        for sync in range(2):
            for command in range(8):
                payload = frames.pack_timing(accept, sync, command)
                assert payload == (1 << 17) | (accept << 16) | (sync << 15) | (command << 12)
                assert tuple(frames.unpack_timing(payload)) == (accept, sync, command)


def test_model_training_check_matches_reference() -> None:
    """The model's single-word training check equals the reference on all 2^20 words for
    lanes 0..3, and its training words equal the reference's (Specification, section 1.3).
    With the joint counter rule compared on samples below, the exhaustive uniqueness proof
    of test_training_alignment_unique holds for the model's check as well.

    Seen to fail once with the tag condition removed from frames.training_counter.
    """
    from krump import frames
    words = np.arange(1 << 20, dtype=np.int64)
    for lane in TRAINING_LANES:
        expected = ref.training_counter_array(words, lane)
        model = np.fromiter((frames.training_counter(int(w), lane) for w in words),
                            dtype=np.int64, count=words.size)
        assert np.array_equal(model, expected)
        for n in range(256):
            flags = n % 16
            assert frames.training_word(n, lane, flags) == ref.training_word(n, lane, flags)


def test_model_acquisition_check() -> None:
    """acquisition_check: consecutive counters pass, any other sequence fails, at every
    counter start with wrap at 256 (Specification, section 1.3).

    Seen to fail once with the counter sequence taken modulo 128.
    """
    from krump import frames
    rng = np.random.default_rng(12)
    for lane in TRAINING_LANES:
        for n in range(256):
            words = [ref.training_word(n + k, lane, int(rng.integers(16))) for k in range(3)]
            assert frames.acquisition_check(words, lane)
            step = int(rng.integers(2, 256))
            skipped = [words[0], words[1], ref.training_word(n + step, lane)]
            assert not frames.acquisition_check(skipped, lane)
            assert frames.acquisition_check(skipped, lane) == ref.acquisition_passes(skipped, lane)


def test_find_alignment_every_offset_and_dr7_payload() -> None:
    """find_alignment returns the true offset 0..19 of a training stream after random bits,
    for every lane, and never locks on the DR-7 crafted data stream (sections 1.3, 3.1).

    Seen to fail once with frames.find_alignment monkeypatched to try offsets 0..18 only.
    """
    from krump import frames
    rng = np.random.default_rng(13)
    for lane in TRAINING_LANES:
        for offset in range(20):
            n = int(rng.integers(256))
            words = [ref.training_word(n + k, lane, int(rng.integers(16))) for k in range(5)]
            bits = np.concatenate([rng.integers(0, 2, offset).astype(np.uint8),
                                   frames.serialise(words)])
            assert frames.find_alignment(bits, lane) == offset
    for first in (0x00000, 0x20001):
        bits = frames.serialise(crafted_stream(first, 16))
        for start in range(20):
            assert frames.find_alignment(bits, 0, start) == -1


def test_serial_order_and_ddr_groups() -> None:
    """Words are sent MSB first; in a 4-bit DDR group bit 0 is the earliest bit
    (Specification, sections 1.1, 3.1, 4.10).

    Seen to fail once with ddr_groups packing the earliest bit into bit 3.
    """
    from krump import frames
    word = ref.lane_word(1, 0x2A5C3)
    bits = frames.serialise([word])
    assert [int(b) for b in bits] == [(word >> (19 - k)) & 1 for k in range(20)]
    groups = frames.ddr_groups(bits)
    for g, group in enumerate(groups):
        for b in range(4):
            assert (int(group) >> b) & 1 == int(bits[4 * g + b])
    assert frames.word_at(bits, 0) == word


def test_output_frame_packing() -> None:
    """Field vector F, quadrant summaries and lane payloads against the reference packing,
    including saturation of z0 >>> 3 to 6 bits and theta >>> 7 to 3 bits (section 1.5).

    Seen to fail once with frames.Z0_SUMMARY_SHIFT monkeypatched to 2.
    """
    from krump import frames
    rng = np.random.default_rng(14)
    extremes = (-512, -257, -256, -33, -32, -1, 0, 7, 8, 255, 256, 511)
    for trial in range(3000):
        summaries_model, summaries_ref, fields = [], [], []
        for q in range(4):
            valid = int(rng.integers(2))
            passed = int(rng.integers(2)) if valid else 0
            z0 = int(rng.choice(extremes)) if trial % 3 == 0 else int(rng.integers(-512, 512))
            theta = int(rng.choice(extremes)) if trial % 3 == 1 else int(rng.integers(-512, 512))
            score = int(rng.integers(256))
            summary = frames.QuadrantSummary(valid, passed, z0, theta, score)
            packed = frames.pack_summary(summary)
            expected = ref.quadrant_summary(valid, passed, z0, theta, score) if valid else 0
            assert packed == expected, (summary, hex(packed), hex(expected))
            summaries_model.append(packed)
            summaries_ref.append(expected)
            fields.append(summary)
        bits = tuple(int(v) for v in rng.integers(0, 2, 3))
        image = int(rng.integers(2))
        event_slot = int(rng.integers(1 << 16))
        value = frames.pack_f(bits[0], bits[1], bits[2], image, event_slot, summaries_model)
        assert value == ref.field_vector(bits, image, event_slot, summaries_ref)
        assert value < 1 << 68
        decoded = frames.unpack_f(value)
        assert (decoded.vertex, decoded.two_track, decoded.ungated) == bits
        assert (decoded.run, decoded.image, decoded.event_mod16) == (1, image, event_slot % 16)
        assert tuple(decoded.summaries) == tuple(summaries_ref)
        payloads = frames.output_lane_payloads(value)
        assert payloads == ref.output_lane_payloads(value)
        assert frames.f_from_lane_payloads(payloads) == value
        slot = int(rng.integers(1 << 16))
        words = frames.output_lane_words(value, slot)
        assert words == [ref.lane_word((slot >> k) & 1, payloads[k]) for k in range(4)]
    empty = frames.empty_f(1, 37)
    assert empty == (1 << 8) | (1 << 9) | (5 << 12)


def test_output_training_flags() -> None:
    """Output link training flags are {0, 0, sync_req, train_req} (section 1.3).

    Seen to fail once with sync_req and train_req exchanged.
    """
    from krump import frames
    for sync_req in range(2):
        for train_req in range(2):
            assert frames.output_training_flags(sync_req, train_req) == (sync_req << 1) | train_req


def test_remove_lanes_empties_only_the_down_lanes() -> None:
    """A lane marked down reads as empty, every other record is kept (sections 3.1 and 7.2)."""
    from krump import frames, generator, model

    run = generator.generate(400, "nominal", 7)
    records = run.records.copy()
    for lane in (0, 4, 14, 23):
        kept = frames.remove_lanes(run.records, [lane])
        assert np.array_equal(run.records, records)
        assert not kept[:, lane // 3, lane % 3].any()
        others = np.ones(kept.shape, dtype=bool)
        others[:, lane // 3, lane % 3] = False
        assert np.array_equal(kept[others], run.records[others])
    both = frames.remove_lanes(run.records, [3, 5])
    assert not both[:, 1, 0].any() and not both[:, 1, 2].any()
    assert np.array_equal(both[:, 1, 1], run.records[:, 1, 1])

    # records 1 and 2 valid behind an empty record 0 are taken like any others
    full = model.TriggerModel(model.ModelParams()).run(run.records)
    down = model.TriggerModel(model.ModelParams()).run(frames.remove_lanes(run.records, [0]))
    assert len(down.F) == len(full.F)
    assert any(int(a) != int(b) for a, b in zip(down.F, full.F))
