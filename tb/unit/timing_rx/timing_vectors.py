"""Timing receiver vectors: training words, data-only words and a timing data stream.

Writes one file for tb/unit/timing_rx/tb_timing_rx.sv, every word encoded by krump.frames.
Line kinds (fields in hex, one space apart):

* ``T n flags word``: training word of counter ``n`` with ``flags`` (Specification, section 1.3;
  timing lane, tag = bit 0 of n), for every n and flag value.
* ``N word``: data-only words sent with train high, which must never align (design review
  DR-7): the crafted payload alternating 0x00000 and 0x20001, a pair of timing words of which
  every word-straddling window at bit offset 4 passes the single-word training check, random
  timing payloads and random data payloads.
* ``D index counter word accept sync cmd bad``: the timing data stream sent after alignment
  (Specification, section 1.4). ``counter`` is the timing source's slot counter, reset to 0 by
  each sync word; ``bad`` marks a word sent with a parity error. The first sync is at index
  FIRST_SYNC; later syncs follow only an odd counter so that the tag keeps alternating.

Usage: python3 tb/unit/timing_rx/timing_vectors.py OUT_FILE [SEED]
"""

from __future__ import annotations

import sys

import numpy as np

from krump import frames

FIRST_SYNC = 20          # data index of the first sync word
SYNC_GAP = 6             # fewest words between two syncs
SYNC_PROBABILITY = 0.08
BAD_FIRST = 60           # bad words only after run is raised (index FIRST_SYNC + 30 in the bench)
BAD_PROBABILITY = 0.02
DATA_WORDS = 420
NEGATIVE_EACH = 80       # words per kind of data-only payload
COMMAND_TRAINING_WEIGHT = 0.2
FLAG_VALUES = 16
DATA_FLAG = 1 << 17
OFFSET_FOUR_FIRST = 0x25000   # payload pair whose straddling windows at offset 4 are training words
OFFSET_FOUR_SECOND = 0x3F000


def training_lines() -> list[str]:
    """Every training word of the timing lane (Specification, section 1.3)."""
    lines = []
    for counter in range(frames.TRAINING_COUNTER_MODULUS):
        for flags in range(FLAG_VALUES):
            word = frames.training_word(counter, 0, flags)
            lines.append(f"T {counter:02x} {flags:x} {word:05x}")
    return lines


def offset_four_window_passes(first: int, second: int) -> bool:
    """The window 4 bits into the word pair passes the single-word training check (section 1.3)."""
    bits = np.concatenate([frames.word_bits(first), frames.word_bits(second)])
    return frames.training_counter(frames.word_at(bits, 4), 0) >= 0


def negative_lines(rng: np.random.Generator) -> list[str]:
    """Data-only words for the DR-7 phase, tag alternating as a timing source sends it."""
    words: list[int] = []
    # crafted payload of design review DR-7
    for k in range(NEGATIVE_EACH):
        words.append(frames.encode_lane_word(k & 1, 0x20001 if k & 1 else 0x00000))
    # near miss at offset 4: every window across a pair is a training word of counter 0
    first = frames.encode_lane_word(0, OFFSET_FOUR_FIRST)
    second = frames.encode_lane_word(1, OFFSET_FOUR_SECOND)
    if not offset_four_window_passes(first, second):
        raise RuntimeError("offset-4 near-miss pair no longer passes the training check")
    for k in range(NEGATIVE_EACH):
        words.append(first if k % 2 == 0 else second)
    # random timing payloads
    for k in range(NEGATIVE_EACH):
        payload = frames.pack_timing(int(rng.integers(2)), int(rng.integers(2)),
                                     int(rng.integers(8)))
        words.append(frames.encode_lane_word(k & 1, payload))
    # random data payloads, reserved bits too
    for k in range(NEGATIVE_EACH):
        payload = DATA_FLAG | int(rng.integers(1 << 17))
        words.append(frames.encode_lane_word(k & 1, payload))
    return [f"N {word:05x}" for word in words]


def data_lines(rng: np.random.Generator) -> list[str]:
    """Timing data stream with accepts, commands, syncs and a few parity errors (section 1.4)."""
    lines = []
    # the counter before the first sync ends odd, as a counter of even modulus does
    counter = (int(rng.integers(frames.TRAINING_COUNTER_MODULUS)) * 2 - FIRST_SYNC - 1) % 65536
    last_sync = -SYNC_GAP
    for index in range(DATA_WORDS):
        sync = 0
        if index == FIRST_SYNC:
            sync = 1
        elif (index > FIRST_SYNC and index - last_sync >= SYNC_GAP and counter % 2 == 1
              and rng.random() < SYNC_PROBABILITY):
            sync = 1
        counter = 0 if sync else (counter + 1) % 65536
        if sync:
            last_sync = index
        accept = int(rng.random() < 0.3)
        command = int(rng.integers(8)) if rng.random() < COMMAND_TRAINING_WEIGHT else 0
        word = frames.encode_lane_word(counter & 1, frames.pack_timing(accept, sync, command))
        bad = int(index >= BAD_FIRST and not sync and rng.random() < BAD_PROBABILITY)
        decoded = frames.unpack_timing(frames.decode_lane_word(word).payload)
        if (decoded.accept, decoded.sync, decoded.command) != (accept, sync, command):
            raise RuntimeError("timing payload does not decode to its fields")
        if bad:
            word ^= 1
        lines.append(f"D {index:03x} {counter:04x} {word:05x} {accept:x} {sync:x} {command:x} {bad:x}")
    return lines


def main(argv: list[str]) -> int:
    """Write the vector file (Specification, sections 1.3, 1.4 and 3.2)."""
    out = argv[1]
    seed = int(argv[2]) if len(argv) > 2 else 3101
    rng = np.random.default_rng(seed)
    lines = training_lines() + negative_lines(rng) + data_lines(rng)
    with open(out, "w", encoding="ascii") as file:
        file.write(f"# generated by `python3 tb/unit/timing_rx/timing_vectors.py OUT {seed}`; "
                   "T n flags word | N word | D index counter word accept sync cmd bad\n")
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
