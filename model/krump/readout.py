"""Readout ring, event builder and event FIFO: the expected event words.

Specification, section 10. Slots are local slots; model slot ``i`` is local slot ``1024 + i``.
Usage: ``python -m krump.readout CASE_DIR OUT_FILE [--l-acc N] [--window 0x0702] [--drain W]``
writes one line per accept (see ``write_events``).
"""

from __future__ import annotations

import argparse
import dataclasses
import pathlib
from typing import Callable, Optional, Sequence

import numpy as np

from krump import frames
from krump import geometry as g

MAGIC: int = 0x4B455654
HEADER_WORDS: int = 4
SLOT_WORDS: int = 20
RING_SLOTS: int = 512
RECORD_DELAY: int = 5            # records of data slot s are written in local slot s + 5
FIELD_DELAY: int = 37            # F of event slot e is written in local slot e + 37
START_WAIT: int = FIELD_DELAY + 1
DEADLINE_BASE: int = 519         # last start slot = e - before + 519 - 3 * slots
ACCEPT_DELAY: int = 5            # an accept of timing slot m is presented in local slot m + 5
QUEUE_ENTRIES: int = 16
FIFO_WORDS: int = 4096
FIFO_EVENTS: int = 32
FIRST_VALID_DATA_SLOT: int = g.RUN_START_SLOT - 4   # rec_valid needs run in the slot before
FIRST_FIELD_SLOT: int = g.RUN_START_SLOT - g.OUTPUT_DELAY
CYCLES_PER_SLOT: int = 5
READ_SIGHT_CYCLES: int = 6       # writer sees the reader's pointer about this late
COMMIT_SIGHT_CYCLES: int = 4     # reader starts an event about this long after its commit
PREFETCH_WORDS: int = 4
UNCERTAIN_WORDS: int = 16

FLAG_GAP: int = 1
FLAG_OVERLAP: int = 2
FLAG_RECOVERY: int = 4

BUILT = "built"
DROPPED_FULL = "dropped_full"
NOT_SERVED = "not_served"


@dataclasses.dataclass
class Config:
    """Registers and sizes of one readout run."""
    l_acc: int = 10
    window: int = 0x0702
    fifo_words: int = FIFO_WORDS
    fifo_events: int = FIFO_EVENTS
    queue_entries: int = QUEUE_ENTRIES

    @property
    def before(self) -> int:
        return self.window & 0xF

    @property
    def after(self) -> int:
        return (self.window >> 8) & 0xF

    @property
    def slots(self) -> int:
        return self.before + self.after + 1

    @property
    def words(self) -> int:
        return HEADER_WORDS + SLOT_WORDS * self.slots


@dataclasses.dataclass
class Event:
    """One taken accept and what became of it."""
    number: int
    accept_slot: int
    event_slot: int
    window: int
    overlap: bool
    status: str = NOT_SERVED
    start_slot: Optional[int] = None
    flags: int = 0
    words: list[int] = dataclasses.field(default_factory=list)
    uncertain: bool = False

    @property
    def before(self) -> int:
        return self.window & 0xF

    @property
    def after(self) -> int:
        return (self.window >> 8) & 0xF

    @property
    def slots(self) -> int:
        return self.before + self.after + 1

    @property
    def length(self) -> int:
        return HEADER_WORDS + SLOT_WORDS * self.slots


@dataclasses.dataclass
class Result:
    events: list[Event]
    accepts_seen: int
    events_built: int
    dropped_full: int


def signed16(value: int) -> int:
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Ring:
    """What the ring holds for a slot: the records of data slot k and the F of event slot k."""

    def __init__(self, records: np.ndarray, fields: Sequence[int],
                 first_ring_slot: int = 0) -> None:
        self.records = np.asarray(records, dtype=np.int64).reshape(len(records), g.N_LINKS * g.N_LANES)
        self.fields = list(fields)
        self.first_ring_slot = first_ring_slot

    def link_fields(self, slot: int) -> list[int]:
        index = slot - g.RUN_START_SLOT
        row = self.records[index] if 0 <= index < len(self.records) else np.zeros(24, dtype=np.int64)
        valid = 1 if slot >= FIRST_VALID_DATA_SLOT else 0
        out = []
        for link in range(g.N_LINKS):
            rec0, rec1, rec2 = (int(row[3 * link + lane]) for lane in range(3))
            out.append((valid << 54) | (rec2 << 36) | (rec1 << 18) | rec0)
        return out

    def field(self, slot: int) -> int:
        index = slot - FIRST_FIELD_SLOT
        if index < 0:
            return 0
        if index >= len(self.fields):
            raise ValueError("F of event slot {} is past the end of the run".format(slot))
        return int(self.fields[index])

    def last_slot(self) -> int:
        return FIRST_FIELD_SLOT + len(self.fields) - 1

    def status(self, slot: int) -> int:
        records_written = slot + RECORD_DELAY >= self.first_ring_slot
        field_written = slot + FIELD_DELAY >= self.first_ring_slot
        return int(records_written) | (int(field_written) << 1)

    def slot_words(self, slot: int) -> list[int]:
        words = [slot & 0xFFFF]
        for value in self.link_fields(slot):
            words.append((value >> 32) & 0x7FFFFF)
            words.append(value & 0xFFFFFFFF)
        value = self.field(slot)
        words.append(value & 0xFFFFFFFF)
        words.append((value >> 32) & 0xFFFFFFFF)
        words.append((self.status(slot) << 4) | ((value >> 64) & 0xF))
        return words


def event_words(ring: Ring, event: Event) -> list[int]:
    """Words of one event as the builder writes them, before the reader sets bits 0 and 2."""
    header = [MAGIC, event.number & 0xFFFFFFFF,
              ((event.window & 0xFFFF) << 16) | (event.event_slot & 0xFFFF),
              FLAG_OVERLAP if event.overlap else 0]
    words = list(header)
    first = event.event_slot - event.before
    for k in range(event.slots):
        words.extend(ring.slot_words(first + k))
    return words


class Reader:
    """clk_sys side: when each committed event is read, for a ready pattern."""

    def __init__(self, ready: Callable[[int], bool]) -> None:
        self.ready = ready
        self.fetch_cycles: list[int] = []     # fetch cycle of every word read so far
        self.start_cycles: list[int] = []     # cycle in which each event's descriptor is taken
        self.free_cycle = 0

    def commit(self, commit_cycle: int, length: int) -> None:
        cycle = max(commit_cycle + COMMIT_SIGHT_CYCLES, self.free_cycle)
        pops = []
        while len(pops) < length:
            if self.ready(cycle):
                pops.append(cycle)
            cycle += 1
        start = max(commit_cycle + COMMIT_SIGHT_CYCLES, self.free_cycle)
        self.start_cycles.append(start)
        for word, pop in enumerate(pops):
            self.fetch_cycles.append(max(start + 1 + word, pop - PREFETCH_WORDS))
        self.free_cycle = pops[-1] + 1

    def words_read(self, cycle: int) -> int:
        return sum(1 for fetch in self.fetch_cycles if fetch <= cycle - READ_SIGHT_CYCLES)

    def events_taken(self, cycle: int) -> int:
        return sum(1 for start in self.start_cycles if start <= cycle - READ_SIGHT_CYCLES)


def always_ready(cycle: int) -> bool:
    return True


def drain_rate(words_per_cycle: float) -> Callable[[int], bool]:
    """Ready in an even share of the cycles, about words_per_cycle words per clk_sys cycle."""
    def ready(cycle: int) -> bool:
        return int((cycle + 1) * words_per_cycle) > int(cycle * words_per_cycle)
    return ready


def stalled(intervals: Sequence[tuple[int, int]]) -> Callable[[int], bool]:
    """Ready low in the local slots [a, b) of each interval."""
    def ready(cycle: int) -> bool:
        slot = cycle // CYCLES_PER_SLOT
        return not any(a <= slot < b for a, b in intervals)
    return ready


def build(ring: Ring, accepts: dict[int, int], config: Config, first_slot: int, last_slot: int,
          ready: Callable[[int], bool] = always_ready,
          windows: Optional[dict[int, int]] = None, l_accs: Optional[dict[int, int]] = None) -> Result:
    """Run the builder from local slot first_slot to last_slot.

    ``accepts`` maps a local slot t to 1 when an accept is presented at phase 0 of t.
    ``windows`` may give READOUT_WINDOW and ``l_accs`` L_ACC per accept slot (default ``config``).
    """
    reader = Reader(ready)
    events: list[Event] = []
    waiting: list[tuple[int, Event]] = []          # (slot pushed, event)
    busy_until = first_slot
    allocated_words = 0
    allocated_events = 0
    taken = 0
    dropped_full = 0
    last_window: Optional[tuple[int, int]] = None

    for slot in range(first_slot, last_slot + 1):
        # start or drop the oldest waiting accept
        if slot >= busy_until and waiting and waiting[0][0] <= slot - 2:
            event = waiting[0][1]
            start_min = event.event_slot + event.after + START_WAIT
            deadline = event.event_slot - event.before + DEADLINE_BASE - 3 * event.slots
            if signed16(slot - start_min) >= 0:
                waiting.pop(0)
                cycle = slot * CYCLES_PER_SLOT
                read = reader.words_read(cycle)
                margin = config.fifo_words - (allocated_words - read) - event.length
                room = (margin >= 0 and
                        allocated_events - reader.events_taken(cycle) < config.fifo_events)
                late = signed16(slot - deadline) > 0
                if late or not room:
                    event.status = DROPPED_FULL
                    dropped_full += 1
                else:
                    event.status = BUILT
                    event.start_slot = slot
                    allocated_words += event.length
                    allocated_events += 1
                    busy_until = slot + 4 * event.slots + 1
                    commit_cycle = cycle + 5 + SLOT_WORDS * event.slots
                    event.words = event_words(ring, event)
                    reader.commit(commit_cycle, event.length)
                # the reader moving near a close decision makes it depend on the crossing
                moving = (reader.words_read(cycle - UNCERTAIN_WORDS) != reader.words_read(cycle + UNCERTAIN_WORDS)
                          or reader.events_taken(cycle - UNCERTAIN_WORDS) != reader.events_taken(cycle + UNCERTAIN_WORDS))
                close = (abs(margin) < UNCERTAIN_WORDS or
                         abs(allocated_events - reader.events_taken(cycle) - config.fifo_events) < 2)
                if not late and moving and close:
                    event.uncertain = True

        # take the accept presented in this slot
        if accepts.get(slot, 0):
            window = config.window if windows is None else windows.get(slot, config.window)
            l_acc = config.l_acc if l_accs is None else l_accs.get(slot, config.l_acc)
            event_slot = (slot - ACCEPT_DELAY - l_acc) & 0xFFFF
            event = Event(number=taken, accept_slot=slot, event_slot=event_slot, window=window,
                          overlap=False)
            low = (event_slot - event.before) & 0xFFFF
            high = (event_slot + event.after) & 0xFFFF
            if last_window is not None:
                event.overlap = (signed16(last_window[1] - low) >= 0
                                 and signed16(high - last_window[0]) >= 0)
            last_window = (low, high)
            taken += 1
            events.append(event)
            if len(waiting) >= config.queue_entries:
                event.status = DROPPED_FULL
                dropped_full += 1
            else:
                waiting.append((slot, event))

    # reader flags: bit 0 for a gap in the numbers sent, bit 2 on the first event of the run
    last_sent = -1
    for event in events:
        if event.status != BUILT:
            continue
        event.flags = (FLAG_OVERLAP if event.overlap else 0)
        if event.number != last_sent + 1:
            event.flags |= FLAG_GAP
        if last_sent == -1:
            event.flags |= FLAG_RECOVERY
        event.words[3] = event.flags
        last_sent = event.number
    built = sum(1 for event in events if event.status == BUILT)
    return Result(events=events, accepts_seen=taken, events_built=built, dropped_full=dropped_full)


def read_case(case: pathlib.Path, expect: str = "expect_F.hex") -> tuple[np.ndarray, list[int], list[int]]:
    """records (slots x 24), timing payloads, F per output slot of a top-level case."""
    def lines(name: str) -> list[str]:
        text = (case / name).read_text().splitlines()
        return [line for line in text if line and not line.startswith("#")]
    records = np.array([[int(v, 16) for v in line.split()] for line in lines("links.hex")],
                       dtype=np.int64)
    timing = [int(line, 16) for line in lines("timing.hex")]
    fields = [int(line, 16) for line in lines(expect)]
    return records, timing, fields


def accepts_of(timing: Sequence[int]) -> dict[int, int]:
    """Local slot of presentation of every accept of a timing.hex list."""
    out = {}
    for index, payload in enumerate(timing):
        if frames.unpack_timing(payload).accept:
            out[g.RUN_START_SLOT + index + ACCEPT_DELAY] = 1
    return out


def write_events(path: pathlib.Path, result: Result, header: str) -> None:
    """One line per taken accept: number, status, slots of presentation, event and start, flags,
    uncertain, word count, words."""
    with open(path, "w") as handle:
        handle.write("# generated by `python -m krump.readout`; {}\n".format(header))
        for event in result.events:
            words = " ".join("{:08x}".format(w) for w in event.words)
            line = "{:08x} {} {:04x} {:04x} {:04x} {:x} {} {:03x} {}".format(
                event.number, {BUILT: 1, DROPPED_FULL: 2, NOT_SERVED: 0}[event.status],
                event.accept_slot & 0xFFFF, event.event_slot, (event.start_slot or 0) & 0xFFFF,
                event.flags, int(event.uncertain), len(event.words), words)
            handle.write(line.rstrip() + "\n")


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--expect", default="expect_F.hex")
    parser.add_argument("--l-acc", type=int, default=10)
    parser.add_argument("--window", type=lambda v: int(v, 0), default=0x0702)
    parser.add_argument("--drain", type=float, default=1.0,
                        help="words the packetiser takes per clk_sys cycle")
    args = parser.parse_args()
    records, timing, fields = read_case(args.case, args.expect)
    ring = Ring(records, fields)
    config = Config(l_acc=args.l_acc, window=args.window)
    result = build(ring, accepts_of(timing), config, g.RUN_START_SLOT,
                   ring.last_slot() + FIELD_DELAY, drain_rate(args.drain))
    write_events(args.out, result, "events of {} (L_ACC {}, READOUT_WINDOW 0x{:04x})".format(
        args.case, args.l_acc, args.window))
    print("readout: {} accepts, {} built, {} dropped full".format(
        result.accepts_seen, result.events_built, result.dropped_full))


if __name__ == "__main__":
    main()
