"""Readout model: event format, event slot, wait, queue, deadline, full FIFO, overlap."""

from __future__ import annotations

import pathlib
import subprocess
import sys

import numpy as np
import pytest

from krump import readout as r

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
START = r.g.RUN_START_SLOT + r.ACCEPT_DELAY


@pytest.fixture(scope="module")
def nominal() -> r.Ring:
    records, _, fields = r.read_case(CASES / "top_nominal")
    return r.Ring(records, fields)


def run(ring: r.Ring, accepts: list[int], config: r.Config = r.Config(), **options) -> r.Result:
    last = max(accepts) + 800
    return r.build(ring, {slot: 1 for slot in accepts}, config, r.g.RUN_START_SLOT - 600, last,
                   **options)


def test_event_format(nominal: r.Ring) -> None:
    records, _, fields = r.read_case(CASES / "top_nominal")
    result = run(nominal, [START + 500])
    event = result.events[0]
    assert event.status == r.BUILT
    words = event.words
    assert len(words) == 204 == r.Config().words
    assert words[0] == 0x4B455654
    assert words[1] == 0
    assert words[2] == (0x0702 << 16) | event.event_slot
    for k in range(10):
        slot = event.event_slot - 2 + k
        base = 4 + 20 * k
        assert words[base] == slot
        for link in range(8):
            value = (words[base + 1 + 2 * link] << 32) | words[base + 2 + 2 * link]
            assert words[base + 1 + 2 * link] < (1 << 23)
            assert value >> 54 == 1
            for lane in range(3):
                expected = records[slot - r.g.RUN_START_SLOT][3 * link + lane]
                assert (value >> (18 * lane)) & 0x3FFFF == expected
        field = words[base + 17] | (words[base + 18] << 32) | ((words[base + 19] & 0xF) << 64)
        assert field == fields[slot - r.FIRST_FIELD_SLOT]
        assert words[base + 19] >> 4 == 3


def test_event_slot_and_wait(nominal: r.Ring) -> None:
    for l_acc in (0, 10, 40, 200):
        result = run(nominal, [START + 100], r.Config(l_acc=l_acc))
        event = result.events[0]
        assert event.event_slot == START + 100 - 5 - l_acc
        assert event.start_slot == max(START + 100 + 2, event.event_slot + 7 + 38)


def test_back_to_back_queue(nominal: r.Ring) -> None:
    result = run(nominal, list(range(START, START + 40)))
    statuses = [event.status for event in result.events]
    assert [event.number for event in result.events] == list(range(40))
    # the twelfth accept of a burst is the last whose window is still whole when its copy starts
    assert statuses[:12] == [r.BUILT] * 12
    assert statuses[12] == r.DROPPED_FULL
    assert result.accepts_seen == result.events_built + result.dropped_full == 40
    starts = [event.start_slot for event in result.events if event.status == r.BUILT]
    assert all(b - a == 41 for a, b in zip(starts, starts[1:]))
    # every built event after a drop carries the gap flag
    previous = -1
    for event in result.events:
        if event.status == r.BUILT:
            assert bool(event.flags & r.FLAG_GAP) == (event.number != previous + 1)
            previous = event.number


def test_deadline_bound(nominal: r.Ring) -> None:
    config = r.Config()
    bound = 512 - config.before - 3 * config.slots
    assert bound == 480
    assert run(nominal, [START + 600], r.Config(l_acc=bound)).events[0].status == r.BUILT
    assert run(nominal, [START + 600], r.Config(l_acc=bound + 1)).events[0].status == r.DROPPED_FULL
    widest = r.Config(window=0x0F0F)
    bound = 512 - 15 - 3 * 31
    assert bound == 404
    assert run(nominal, [START + 600], r.Config(l_acc=bound, window=0x0F0F)).events[0].status == r.BUILT
    assert run(nominal, [START + 600], r.Config(l_acc=bound + 1, window=0x0F0F)).events[0].status == r.DROPPED_FULL
    assert widest.words == 624


def test_full_fifo_with_reader_stalled(nominal: r.Ring) -> None:
    accepts = [START + 45 * k for k in range(30)]
    result = run(nominal, accepts, ready=r.stalled([(0, 100_000)]))
    built = [event for event in result.events if event.status == r.BUILT]
    assert len(built) == 20          # 20 x 204 words fit in 4096 with the 4 words fetched ahead
    assert result.dropped_full == 10
    assert not any(event.uncertain for event in result.events)


def test_descriptor_limit(nominal: r.Ring) -> None:
    accepts = [START + 6 * k for k in range(50)]
    result = run(nominal, accepts, r.Config(window=0x0000), ready=r.stalled([(0, 100_000)]))
    assert result.events_built == 33    # 32 stored and one taken by the stalled reader
    assert all(len(event.words) == 24 for event in result.events if event.status == r.BUILT)


def test_overlap_flag(nominal: r.Ring) -> None:
    for spacing, overlap in ((5, True), (9, True), (10, False), (60, False)):
        result = run(nominal, [START, START + spacing])
        assert result.events[1].overlap == overlap
        assert bool(result.events[1].words[3] & r.FLAG_OVERLAP) == overlap
        assert result.events[0].flags & r.FLAG_RECOVERY
        assert not result.events[1].flags & r.FLAG_RECOVERY


def test_command_line(tmp_path: pathlib.Path) -> None:
    out = tmp_path / "events.hex"
    subprocess.run([sys.executable, "-m", "krump.readout", str(CASES / "top_nominal"), str(out)],
                   check=True, cwd=pathlib.Path(r.__file__).parents[1])
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    _, timing, _ = r.read_case(CASES / "top_nominal")
    accepts = sum(1 for payload in timing if (payload >> 16) & 1)
    assert len(lines) == accepts > 0
    fields = lines[0].split()
    assert int(fields[7], 16) == 204 == len(fields) - 8
    assert np.all([line.split()[1] == "1" for line in lines])


def test_slow_drain_drops_a_long_burst(nominal: r.Ring) -> None:
    # a packetiser taking one word in 8 cycles falls behind accepts every 41 slots
    accepts = [START + 41 * k for k in range(80)]
    fast = run(nominal, accepts)
    slow = run(nominal, accepts, ready=r.drain_rate(1 / 8))
    assert fast.dropped_full == 0
    assert slow.dropped_full > 0
    assert slow.accepts_seen == slow.events_built + slow.dropped_full
