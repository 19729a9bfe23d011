"""Output link vectors: random field vectors F, link states and stops, and the words each slot sends."""

from __future__ import annotations

import sys

import numpy as np

from krump import frames

# Line per local slot s: s F run train_req sync_req w0 w1 w2 w3 check stop clock reset quiet (hex).
# F and the states are held through s, w0..w3 leave the ODDRX2F during s, check is 0 while words
# depend on reset. stop, clock and reset are masks with bit p for slot phase p: the stop request
# and the link reset as sampled at the clk125 edge that ends phase p, and whether that edge
# reaches the link and its ODDRX2F cells. quiet has bit p set where the link's quiet flag must read
# 1 during phase p.

FIRST_SLOT = 65400        # the run crosses the 16-bit wrap of the local slot counter
SLOTS = 1200
PHASES = 5
LOAD_PHASE = 2            # the link loads the next slot's word at the end of this phase
PAD_SLOTS = 3             # F of slot s - 3 leaves in slot s
UNCHECKED_SLOTS = 4       # pad and state still from reset
SLOT_MODULUS = 1 << 16
LANES = frames.F_LANES
STRETCH_LONGEST = 24
ALL_ONES_F = (1 << frames.F_BITS) - 1

# Clock stops as the sequencer makes them (Specification, section 7.2): stop asked in a given phase
# of slot A, clocks stopped STOP_DELAY cycles later, restarted with the link in reset, then reset
# and stop released together, as they reach clk125 through one synchroniser.
EPISODES = [(300, 3), (650, 0), (1000, 2)]
EPISODE_SLOTS = 40
STOP_DELAY = 20           # clk125 cycles, about LINK_STOP_MINIMUM clk_sys cycles and the answer
CLOCK_OFF_CYCLES = 30
RESTART_RESET_CYCLES = 8


def random_f(rng: np.random.Generator) -> int:
    """A field vector: fully random bits or a packed frame (Specification, section 1.5)."""
    if rng.random() < 0.5:
        return int(rng.integers(1 << 34)) | (int(rng.integers(1 << 34)) << 34)
    summaries = [int(rng.integers(1 << frames.SUMMARY_BITS)) for _ in range(4)]
    return frames.pack_f(int(rng.integers(2)), int(rng.integers(2)), int(rng.integers(2)),
                         int(rng.integers(2)), int(rng.integers(SLOT_MODULUS)), summaries)


def states(rng: np.random.Generator) -> np.ndarray:
    """Stretches of run and of training with random flags, some one slot long (section 7.2)."""
    levels = np.zeros((SLOTS, 3), dtype=np.int64)
    s = 0
    while s < SLOTS:
        length = 1 if rng.random() < 0.25 else int(rng.integers(2, STRETCH_LONGEST))
        run = int(rng.random() < 0.5)
        train_req = int(rng.integers(2))
        sync_req = int(rng.integers(2))
        levels[s:s + length] = (run, train_req, sync_req)
        s += length
    return levels


def in_episode(slot_index: int) -> bool:
    """True for the slots kept free of random stops around each clock stop."""
    return any(start - 8 <= slot_index < start + EPISODE_SLOTS for start, _ in EPISODES)


def random_stops(rng: np.random.Generator) -> np.ndarray:
    """Stop requests from one cycle to several slots long, starting in any phase (section 4.10)."""
    stop = np.zeros(SLOTS * PHASES, dtype=np.int64)
    cycle = 8 * PHASES
    while cycle < SLOTS * PHASES:
        cycle += int(rng.integers(10, 300))
        length = int(rng.integers(1, 4)) if rng.random() < 0.3 else int(rng.integers(4, 60))
        end = min(cycle + length, SLOTS * PHASES)
        if not any(in_episode(c // PHASES) for c in range(cycle, end)):
            stop[cycle:end] = 1
        cycle = end
    return stop


def add_episodes(stop: np.ndarray, clock: np.ndarray, reset: np.ndarray, levels: np.ndarray,
                 f_values: list[int]) -> None:
    """Place the clock stops, with all-ones data frames up to the stop so that a cut word shows."""
    for start, request_phase in EPISODES:
        request = start * PHASES + request_phase
        clock_off = request + STOP_DELAY
        restart = clock_off + CLOCK_OFF_CYCLES
        release = restart + RESTART_RESET_CYCLES
        stop_slot = clock_off // PHASES
        for s in range(start - 8, stop_slot + 1):
            f_values[s] = ALL_ONES_F
        levels[start - 5:stop_slot + 1] = (1, 0, 0)
        levels[stop_slot + 1:start + EPISODE_SLOTS] = (0, 1, 0)
        stop[request:release] = 1
        clock[clock_off:restart] = 0
        reset[restart:release] = 1


def expected_words(f_sent: int, run: int, train_req: int, sync_req: int, slot: int) -> list[int]:
    """Four lane words sent in local slot ``slot`` (Specification, sections 1.3, 1.5, 4.10)."""
    if run:
        words = frames.output_lane_words(f_sent, slot)
        payloads = [frames.decode_lane_word(w).payload for w in words]
        if frames.f_from_lane_payloads(payloads) != f_sent:
            raise RuntimeError("lane payloads do not decode to F")
    else:
        flags = frames.output_training_flags(sync_req, train_req)
        words = [frames.training_word(slot % frames.TRAINING_COUNTER_MODULUS, k, flags)
                 for k in range(LANES)]
        if any(frames.training_counter(w, k) != slot % 256 for k, w in enumerate(words)):
            raise RuntimeError("training word does not decode to its counter")
    for k, word in enumerate(words):
        decoded = frames.decode_lane_word(word)
        if not decoded.parity_ok or decoded.tag != (slot >> k) & 1:
            raise RuntimeError("lane word with bad parity or tag")
    return words


def link_blanks(stop: np.ndarray, clock: np.ndarray, reset: np.ndarray) -> tuple[list[bool], np.ndarray]:
    """Slots whose words are zeros, and the quiet level in every cycle (Specification, 4.10, 7.2).

    The word of slot i is loaded at the end of phase 2 of slot i - 1, as zeros when the link is
    stopped or in reset there. quiet is 1 in reset and takes the stop request at every load.
    """
    blank = [True] * SLOTS
    quiet = np.zeros(SLOTS * PHASES, dtype=np.int64)
    level = 1
    for cycle in range(SLOTS * PHASES):
        quiet[cycle] = level
        slot_index, phase = divmod(cycle, PHASES)
        if not clock[cycle]:
            continue
        if reset[cycle]:
            level = 1
        elif phase == LOAD_PHASE:
            level = int(stop[cycle])
        if phase == LOAD_PHASE and slot_index + 1 < SLOTS:
            blank[slot_index + 1] = bool(stop[cycle] or reset[cycle])
    return blank, quiet


def check_schedule(blank: list[bool], clock: np.ndarray, reset: np.ndarray) -> None:
    """Stop the clocks and reset the link only where no word is leaving the pins (section 7.2).

    The pins send the lane_bits of a cycle two cycles later, so a reset at the end of phase 0 or 1
    of slot i reaches word i, and one at the end of phase 3 or 4 word i + 1. A stopped clock keeps
    the last bit of the current word.
    """
    for cycle in range(SLOTS * PHASES):
        slot_index, phase = divmod(cycle, PHASES)
        following = min(slot_index + 1, SLOTS - 1)
        if not clock[cycle] and not (blank[slot_index] and blank[following]):
            raise RuntimeError(f"clock stopped in slot index {slot_index} with a word at the pins")
        reached = slot_index if phase < LOAD_PHASE else following
        if reset[cycle] and clock[cycle] and phase != LOAD_PHASE and not blank[reached]:
            raise RuntimeError(f"link reset in slot index {slot_index} with a word at the pins")


def mask(values: np.ndarray, slot_index: int) -> int:
    """Bit p of the result is the value in phase p of the slot."""
    return sum(int(values[slot_index * PHASES + p]) << p for p in range(PHASES))


def main(argv: list[str]) -> int:
    """Write the vector file (Specification, sections 1.5, 4.10 and 7.2)."""
    out = argv[1]
    seed = int(argv[2]) if len(argv) > 2 else 3201
    rng = np.random.default_rng(seed)
    f_values = [random_f(rng) for _ in range(SLOTS)]
    levels = states(rng)
    stop = random_stops(rng)
    clock = np.ones(SLOTS * PHASES, dtype=np.int64)
    reset = np.zeros(SLOTS * PHASES, dtype=np.int64)
    add_episodes(stop, clock, reset, levels, f_values)
    blank, quiet = link_blanks(stop, clock, reset)
    check_schedule(blank, clock, reset)
    lines = []
    for i in range(SLOTS):
        slot = (FIRST_SLOT + i) % SLOT_MODULUS
        check = int(i >= UNCHECKED_SLOTS)
        if check and blank[i]:
            words = [0] * LANES
        elif check:
            run, train_req, sync_req = (int(v) for v in levels[i - 1])
            words = expected_words(f_values[i - PAD_SLOTS], run, train_req, sync_req, slot)
        else:
            words = [0] * LANES
        fields = [f"{slot:04x}", f"{f_values[i]:017x}"] + [f"{int(v):x}" for v in levels[i]]
        fields += [f"{w:05x}" for w in words] + [f"{check:x}"]
        fields += [f"{mask(values, i):02x}" for values in (stop, clock, reset, quiet)]
        lines.append(" ".join(fields))
    blanked = sum(1 for i in range(UNCHECKED_SLOTS, SLOTS) if blank[i])
    rises = [c for c in range(1, SLOTS * PHASES) if stop[c] and not stop[c - 1]]
    mid_word = sum(1 for c in rises if c % PHASES != LOAD_PHASE)
    print(f"out_link_vectors: {SLOTS} slots, {len(rises)} stop requests ({mid_word} raised between "
          f"word boundaries), {blanked} slots blanked, {len(EPISODES)} clock stops")
    with open(out, "w", encoding="ascii") as file:
        file.write(f"# generated by `python3 tb/unit/out_link/out_link_vectors.py OUT {seed}`; "
                   "s F run train_req sync_req w0 w1 w2 w3 check stop clock reset quiet\n")
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
