"""Register protocol model: parser verdicts, sequence rule, source table, queue occupancy."""

from __future__ import annotations

import random
import struct

import pytest

from krump import register_protocol as p

BOARD_MAC = bytes.fromhex("02004B524D50")
BOARD_IP = bytes([192, 168, 1, 100])
HOST = p.Client(bytes.fromhex("020000000001"), bytes([192, 168, 1, 1]), 50000)
OTHER = p.Client(bytes.fromhex("020000000002"), bytes([192, 168, 1, 2]), 50001)


def ipv4(client: p.Client, protocol: int, payload: bytes, flags: int = 0x4000) -> bytes:
    header = struct.pack(">BBHHHBB", 0x45, 0, 20 + len(payload), 0, flags, 64, protocol) + b"\0\0" + client.ip + BOARD_IP
    header = header[:10] + struct.pack(">H", p.ones_complement(header)) + header[12:]
    return header + payload


def frame(client: p.Client, ethertype: int, payload: bytes, destination: bytes = BOARD_MAC) -> bytes:
    data = destination + client.mac + struct.pack(">H", ethertype) + payload
    return data + bytes(max(0, 60 - len(data)))


def register_frame(client: p.Client, payload: bytes, udp_length: int | None = None) -> bytes:
    length = 8 + len(payload) if udp_length is None else udp_length
    udp = struct.pack(">HHHH", client.port, p.REGISTER_PORT, length, 0) + payload
    return frame(client, p.ETHERTYPE_IP, ipv4(client, 17, udp))


def read(client: p.Client, seq: int, addresses: list[int]) -> bytes:
    payload = struct.pack(">HBB", seq, len(addresses), p.OP_READ)
    payload += b"".join(struct.pack(">II", a, 0) for a in addresses)
    return register_frame(client, payload)


def write(client: p.Client, seq: int, pairs: list[tuple[int, int]]) -> bytes:
    payload = struct.pack(">HBB", seq, len(pairs), p.OP_WRITE)
    payload += b"".join(struct.pack(">II", a, d) for a, d in pairs)
    return register_frame(client, payload)


def request(data: bytes) -> p.Request:
    parsed = p.parse(data, BOARD_MAC, BOARD_IP)
    assert parsed.kind == p.REGISTER, parsed.reason
    return parsed.request


def serve(protocol: p.RegisterProtocol, data: bytes, reply: bytes = b"full") -> p.Outcome:
    parsed = protocol.receive(data, BOARD_MAC, BOARD_IP)
    assert parsed.kind == p.REGISTER, parsed.reason
    return protocol.serve(parsed.request, reply + struct.pack(">H", parsed.request.seq))


# parser
def test_arp_and_echo() -> None:
    arp = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + HOST.mac + HOST.ip + bytes(6) + BOARD_IP
    assert p.parse(frame(HOST, p.ETHERTYPE_ARP, arp, p.BROADCAST), BOARD_MAC, BOARD_IP).kind == p.ARP
    other = arp[:-4] + bytes([192, 168, 1, 101])
    assert p.parse(frame(HOST, p.ETHERTYPE_ARP, other, p.BROADCAST), BOARD_MAC, BOARD_IP).kind == p.OTHER
    echo = ipv4(HOST, 1, bytes([8, 0, 0, 0, 0x12, 0x34, 0, 1]) + bytes(56))
    assert p.parse(frame(HOST, p.ETHERTYPE_IP, echo), BOARD_MAC, BOARD_IP).kind == p.ECHO
    big = ipv4(HOST, 1, bytes([8, 0, 0, 0, 0x12, 0x34, 0, 1]) + bytes(1473))
    assert p.parse(frame(HOST, p.ETHERTYPE_IP, big), BOARD_MAC, BOARD_IP).kind == p.OTHER
    assert p.parse(frame(HOST, p.ETHERTYPE_IP, echo, bytes(6)), BOARD_MAC, BOARD_IP).kind == p.OTHER


def test_ip_checks() -> None:
    good = read(HOST, 0, [0])
    assert p.parse(good, BOARD_MAC, BOARD_IP).kind == p.REGISTER
    fragment = frame(HOST, p.ETHERTYPE_IP, ipv4(HOST, 17, good[34:], flags=0x2000))
    assert p.parse(fragment, BOARD_MAC, BOARD_IP).reason == "fragment"
    broken = bytearray(good)
    broken[24] ^= 1
    assert p.parse(bytes(broken), BOARD_MAC, BOARD_IP).reason == "IP header checksum"
    assert p.parse(good, BOARD_MAC, bytes([192, 168, 1, 77])).reason == "other IP"
    padded = good + bytes(8)
    assert p.parse(padded, BOARD_MAC, BOARD_IP).kind == p.REGISTER


@pytest.mark.parametrize("payload, udp_length, reason", [
    (struct.pack(">HBBII", 1, 2, p.OP_READ, 0, 0), None, "UDP length against count"),
    (struct.pack(">HBB", 1, 0, p.OP_READ) + bytes(8), None, "count 0"),
    (struct.pack(">HBB", 1, 121, p.OP_READ) + bytes(8 * 121), None, "count over 120"),
    (struct.pack(">HBBII", 1, 1, 9, 0, 0), None, "op"),
    (struct.pack(">HBBII", 1, 1, p.OP_READ, 0, 0), 24, "UDP length against IP total length"),
    (struct.pack(">HBBII", 1, 2, p.OP_BURST, 0x10000, 1), None, "UDP length against count"),
])
def test_malformed(payload: bytes, udp_length: int | None, reason: str) -> None:
    protocol = p.RegisterProtocol()
    parsed = protocol.receive(register_frame(HOST, payload, udp_length), BOARD_MAC, BOARD_IP)
    assert (parsed.kind, parsed.reason) == (p.MALFORMED, reason)
    assert protocol.counters["UDP_BAD"] == 1


def test_burst_and_queue_full() -> None:
    protocol = p.RegisterProtocol()
    words = list(range(255))
    payload = struct.pack(">HBBI", 0, 255, p.OP_BURST, 0x18000) + b"".join(struct.pack(">I", w) for w in words)
    burst = register_frame(HOST, payload)
    parsed = protocol.receive(burst, BOARD_MAC, BOARD_IP)
    assert parsed.request.words == words and parsed.request.queue_words <= p.SLOT_WORDS + 1
    dropped = protocol.receive(burst, BOARD_MAC, BOARD_IP, queue_full=True)
    assert dropped.request is None
    assert protocol.counters == {"UDP_BAD": 0, "QUEUE_FULL": 1, "REQUESTS_REFUSED": 0, "EVENTS_NOWHERE": 0}


# sequence rule (section 8.2, table of rows)
def test_rows() -> None:
    protocol = p.RegisterProtocol()
    assert serve(protocol, read(HOST, 0, [0])).action == p.EXECUTED
    assert serve(protocol, read(HOST, 1, [0])).action == p.EXECUTED
    assert serve(protocol, read(HOST, 2, [0])).action == p.EXECUTED
    repeat = serve(protocol, read(HOST, 2, [0]))
    assert repeat.action == p.STORED and repeat.payload == b"full\x00\x02"
    older = serve(protocol, read(HOST, 1, [0]))
    assert (older.action, older.status, older.expected) == (p.REFUSED, 3, 3)
    ahead = serve(protocol, read(HOST, 4, [0]))
    assert (ahead.status, ahead.expected) == (3, 3)
    assert ahead.payload == struct.pack(">HBBI", 4, 0, 0x81, (3 << 16) | 3)

    # another source executes: the repeat of HOST's newest finds another stored reply
    assert serve(protocol, read(OTHER, 0, [0])).action == p.EXECUTED
    gone = serve(protocol, read(HOST, 2, [0]))
    assert (gone.action, gone.status, gone.expected) == (p.REFUSED, 4, 3)
    assert serve(protocol, read(HOST, 3, [0])).action == p.EXECUTED
    assert protocol.counters["REQUESTS_REFUSED"] == 3


def test_seq_zero() -> None:
    protocol = p.RegisterProtocol()
    first = serve(protocol, read(HOST, 0, [0]))
    assert first.action == p.EXECUTED
    # seq 0 on a newest seq of 0 is a repeat
    assert serve(protocol, read(HOST, 0, [0])).action == p.STORED
    serve(protocol, read(HOST, 1, [0]))
    serve(protocol, read(HOST, 2, [0]))
    # a restart
    assert serve(protocol, read(HOST, 0, [0])).action == p.EXECUTED
    assert serve(protocol, read(HOST, 3, [0])).status == 3
    assert serve(protocol, read(HOST, 1, [0])).action == p.EXECUTED


def test_unknown_source_and_wrap() -> None:
    protocol = p.RegisterProtocol()
    refused = serve(protocol, read(HOST, 7, [0]))
    assert (refused.status, refused.expected) == (3, 0)
    serve(protocol, read(HOST, 0, [0]))
    protocol.table[HOST.source].newest = 0xFFFF
    assert serve(protocol, read(HOST, 0, [0])).action == p.EXECUTED


def test_fifth_source() -> None:
    protocol = p.RegisterProtocol()
    clients = [p.Client(bytes([2, 0, 0, 0, 0, n]), bytes([192, 168, 1, 10 + n]), 50000 + n) for n in range(5)]
    for client in clients[:4]:
        serve(protocol, read(client, 0, [0]))
    # client 0 executes again, so client 1 was executed longest ago
    serve(protocol, read(clients[0], 1, [0]))
    serve(protocol, read(clients[4], 0, [0]))
    assert clients[1].source not in protocol.table and len(protocol.table) == 4
    evicted = serve(protocol, read(clients[1], 1, [0]))
    assert (evicted.status, evicted.expected) == (3, 0)
    # a refusal executes nothing and moves no entry
    assert clients[2].source in protocol.table
    assert serve(protocol, read(clients[1], 0, [0])).action == p.EXECUTED
    assert clients[2].source not in protocol.table


def test_event_destination() -> None:
    protocol = p.RegisterProtocol()
    assert protocol.event() is None and protocol.counters["EVENTS_NOWHERE"] == 1
    serve(protocol, read(HOST, 0, [0]))
    assert protocol.event() is None
    serve(protocol, write(HOST, 1, [(p.EVENT_DESTINATION, 1)]))
    assert protocol.event() == HOST
    # no other request moves it, a refused write does nothing
    serve(protocol, read(OTHER, 0, [0]))
    serve(protocol, write(OTHER, 5, [(p.EVENT_DESTINATION, 1)]))
    assert protocol.event() == HOST
    serve(protocol, write(OTHER, 1, [(p.EVENT_DESTINATION, 1)]))
    assert protocol.event() == OTHER
    serve(protocol, write(OTHER, 2, [(p.EVENT_DESTINATION, 0)]))
    assert protocol.event() is None
    assert protocol.counters["EVENTS_NOWHERE"] == 3
    protocol.reset_sys()
    assert protocol.table == {} and protocol.stored is None and protocol.counters["EVENTS_NOWHERE"] == 0


# Hosts that follow the rules of section 8.2 over a network that loses requests and replies,
# each with up to WINDOW requests outstanding: the properties that the Rumur model checks, on
# random runs. A host sends nothing after a seq-0 request until that one is answered, because a
# retry of seq 0 after later requests were executed restarts the source
# (test_retry_of_seq_zero_behind_others).
WINDOW = 3


def host_run(seed: int, clients: int, protocol: p.RegisterProtocol, steps: int = 4000) -> dict:
    rng = random.Random(seed)
    hosts = [p.Client(bytes([2, 0, 0, 0, 1, n]), bytes([10, 0, 0, n + 1]), 40000 + n) for n in range(clients)]
    state = [{"base": 0, "send": 0, "acked": set()} for _ in hosts]
    executed: dict[tuple[int, int], int] = {}
    order: dict[int, list[int]] = {n: [] for n in range(clients)}
    for _ in range(steps):
        n = rng.randrange(clients)
        host = state[n]

        # a new request while the window has room, else the oldest again after a time-out
        window = 1 if host["base"] & p.SEQ_MASK == 0 else WINDOW
        if host["send"] >= host["base"] + window:
            host["send"] = host["base"]
        number = host["send"]
        host["send"] += 1
        data = write(hosts[n], number & p.SEQ_MASK, [(0x0024, (n << 16) | number)])
        if rng.random() < 0.2:
            continue                                     # lost in the queue or on the way
        parsed = protocol.receive(data, BOARD_MAC, BOARD_IP)
        outcome = protocol.serve(parsed.request, struct.pack(">HH", n, number))
        if outcome.action == p.EXECUTED:
            executed[(n, number)] = executed.get((n, number), 0) + 1
            order[n].append(number)
        if rng.random() < 0.2:
            continue                                     # reply lost

        # status 3: every request before the expected seq was executed, send again from it
        if outcome.action == p.REFUSED and outcome.status == p.STATUS_OUT_OF_SEQUENCE:
            step = (outcome.expected - number) & p.SEQ_MASK
            expected = number + (step - p.SEQ_MASK - 1 if step > p.SEQ_MASK // 2 else step)
            host["acked"].update(range(host["base"], expected))
            host["send"] = expected
        else:
            if outcome.action == p.STORED:
                assert outcome.payload == struct.pack(">HH", n, number), "stored reply of another request"
            host["acked"].add(number)
        while host["base"] in host["acked"]:
            host["base"] += 1
    return {"executed": executed, "order": order, "done": [h["base"] for h in state]}


@pytest.mark.parametrize("seed", range(8))
@pytest.mark.parametrize("clients", [1, 2, 4])
def test_hosts_over_lossy_network(seed: int, clients: int) -> None:
    result = host_run(seed, clients, p.RegisterProtocol())
    assert all(count == 1 for count in result["executed"].values()), "a request executed twice"
    for n, sequence in result["order"].items():
        assert sequence == list(range(len(sequence))), f"host {n} executed out of order or with a gap"
    assert all(done > 50 for done in result["done"]), "a host made no progress"


class RepeatsExecuted(p.RegisterProtocol):
    """A planted fault: a repeat of the newest request is executed again."""

    def verdict(self, request: p.Request) -> tuple[str, int | None]:
        action, status = super().verdict(request)
        return (p.EXECUTED, None) if action == p.STORED or status == p.STATUS_REPLY_GONE else (action, status)


class NoSequenceCheck(p.RegisterProtocol):
    """A planted fault: any seq of a known source is executed."""

    def verdict(self, request: p.Request) -> tuple[str, int | None]:
        action, status = super().verdict(request)
        return (p.EXECUTED, None) if status == p.STATUS_OUT_OF_SEQUENCE and request.client.source in self.table \
            else (action, status)


def test_retry_of_seq_zero_behind_others() -> None:
    protocol = p.RegisterProtocol()
    for seq in (0, 1, 2):
        assert serve(protocol, write(HOST, seq, [(0x0024, seq)])).action == p.EXECUTED
    # every reply lost: the same three again are all executed again
    for seq in (0, 1, 2):
        assert serve(protocol, write(HOST, seq, [(0x0024, seq)])).action == p.EXECUTED


def test_planted_faults_are_caught() -> None:
    result = host_run(1, 2, RepeatsExecuted())
    assert any(count > 1 for count in result["executed"].values())
    result = host_run(1, 2, NoSequenceCheck())
    assert any(seq != list(range(len(seq))) for seq in result["order"].values())


# queue occupancy
def test_back_to_back_bursts_fill_the_queue() -> None:
    estimate = p.ServiceEstimate()
    timing = p.QueueTiming(estimate)
    ends = p.back_to_back([1066] * 20)
    arrivals = [p.Arrival(end, 1066, ["table"] * 255, 64) for end in ends]
    results = timing.run(arrivals)
    first_full = next(n for n, r in enumerate(results) if r.full)
    assert first_full >= p.QUEUE_SLOTS
    assert not any(r.full for r in results[:first_full])
    # bursts sent one at a time never find it full
    paced = [p.Arrival(1e5 * n, 1066, ["table"] * 255, 64) for n in range(20)]
    assert not any(r.full for r in timing.run(paced))


def test_refused_requests_drain_fast() -> None:
    timing = p.QueueTiming()
    ends = p.back_to_back([1066] * 10)
    arrivals = [p.Arrival(end, 1066, ["table"] * 255, 64, refused=True) for end in ends]
    assert not any(r.full for r in timing.run(arrivals))


def test_wire_times() -> None:
    assert p.back_to_back([60, 60]) == [576.0, 576.0 + 96.0 + 576.0]
    assert p.wire_bytes(1066) == 1090
