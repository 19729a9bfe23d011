"""Register protocol of the Ethernet unit (Specification, section 8.2)."""

from __future__ import annotations

import dataclasses
import struct
from typing import Optional, Sequence

REGISTER_PORT: int = 0x4B52
ETHERTYPE_IP: int = 0x0800
ETHERTYPE_ARP: int = 0x0806
ARP_REQUEST_HEADER: bytes = bytes.fromhex("0001080006040001")
BROADCAST: bytes = b"\xff" * 6
MAX_ECHO_TOTAL: int = 1500

OP_READ: int = 1
OP_WRITE: int = 2
OP_BURST: int = 3
MAX_ENTRIES: int = 120
STATUS_OUT_OF_SEQUENCE: int = 3
STATUS_REPLY_GONE: int = 4

QUEUE_SLOTS: int = 4
SLOT_WORDS: int = 256
SOURCES: int = 4
SEQ_MASK: int = 0xFFFF

EVENT_DESTINATION: int = 0x0028
# clk_sys registers that take a write (section 8.1); a burst stops at the first other one
SYS_WRITABLE: frozenset = frozenset({0x000C, 0x0010, 0x0014, 0x0024, 0x0028, 0x0030, 0x0034, 0x0038})
SYS_LAST: int = 0x00FC

# frame kinds of the parser
ARP: str = "arp"
ECHO: str = "echo"
REGISTER: str = "register"
MALFORMED: str = "malformed"
OTHER: str = "other"

# engine actions
EXECUTED: str = "executed"
STORED: str = "stored"
REFUSED: str = "refused"


def ones_complement(data: bytes) -> int:
    """Internet checksum."""
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


@dataclasses.dataclass(frozen=True)
class Client:
    """Ethernet, IP and UDP source addresses of a host."""

    mac: bytes
    ip: bytes
    port: int

    @property
    def source(self) -> tuple[bytes, int]:
        """Key of the source table: IP address and UDP port."""
        return self.ip, self.port


@dataclasses.dataclass
class Request:
    """A well-formed register request."""

    client: Client
    seq: int
    count: int
    op: int
    entries: list              # (address, data); one entry of the first address for a burst
    words: list                # burst data words, empty for op 1 and 2
    frame_bytes: int

    @property
    def queue_words(self) -> int:
        """Payload words the request takes in its queue slot."""
        return 1 + (2 * self.count if self.op != OP_BURST else 1 + self.count)

    def writes(self) -> list:
        """Addresses and data the request would write, in bus order."""
        if self.op == OP_WRITE:
            return list(self.entries)
        if self.op == OP_BURST:
            base = self.entries[0][0]
            return [(base + 4 * n, word) for n, word in enumerate(self.words)]
        return []


@dataclasses.dataclass
class Parsed:
    """Parser verdict of one frame that passed the MAC checks."""

    kind: str
    request: Optional[Request] = None
    reason: str = ""


def parse(frame: bytes, board_mac: bytes, board_ip: bytes) -> Parsed:
    """Verdict of the parser on a frame without FCS that passed the MAC checks (section 8.2,
    Receive). A frame for another MAC address is counted in RX_OTHER as well."""
    if len(frame) < 14:
        return Parsed(OTHER, reason="short")
    destination = frame[0:6]
    if destination not in (board_mac, BROADCAST):
        return Parsed(OTHER, reason="other MAC")
    ethertype = struct.unpack(">H", frame[12:14])[0]

    # ARP
    if ethertype == ETHERTYPE_ARP:
        if len(frame) >= 42 and frame[14:22] == ARP_REQUEST_HEADER and frame[38:42] == board_ip:
            return Parsed(ARP)
        return Parsed(OTHER, reason="ARP not for this address")
    if ethertype != ETHERTYPE_IP or len(frame) < 34:
        return Parsed(OTHER, reason="not IPv4")

    # IPv4 header
    header = frame[14:34]
    total = struct.unpack(">H", header[2:4])[0]
    if header[0] != 0x45:
        return Parsed(OTHER, reason="IP options or version")
    if struct.unpack(">H", header[6:8])[0] & 0x3FFF:
        return Parsed(OTHER, reason="fragment")
    if ones_complement(header) != 0:
        return Parsed(OTHER, reason="IP header checksum")
    if header[16:20] != board_ip:
        return Parsed(OTHER, reason="other IP")
    if total < 28 or 14 + total + 4 > len(frame) + 4:
        return Parsed(OTHER, reason="IP total length")
    protocol = header[9]
    body = frame[34:14 + total]

    # echo
    if protocol == 1:
        if body[0] == 8 and body[1] == 0 and total <= MAX_ECHO_TOTAL:
            return Parsed(ECHO)
        return Parsed(OTHER, reason="ICMP other than echo request")
    if protocol != 17 or struct.unpack(">H", body[2:4])[0] != REGISTER_PORT:
        return Parsed(OTHER, reason="not a register request")

    # register request
    source_port, _, udp_length = struct.unpack(">HHH", body[0:6])
    client = Client(frame[6:12], header[12:16], source_port)
    payload = body[8:]
    if udp_length != total - 20:
        return Parsed(MALFORMED, reason="UDP length against IP total length")
    if udp_length < 12:
        return Parsed(MALFORMED, reason="UDP length")
    seq, count, op = struct.unpack(">HBB", payload[0:4])
    if count == 0:
        return Parsed(MALFORMED, reason="count 0")
    if op in (OP_READ, OP_WRITE):
        if count > MAX_ENTRIES:
            return Parsed(MALFORMED, reason="count over 120")
        if udp_length != 12 + 8 * count:
            return Parsed(MALFORMED, reason="UDP length against count")
        entries = [struct.unpack(">II", payload[4 + 8 * n:12 + 8 * n]) for n in range(count)]
        return Parsed(REGISTER, Request(client, seq, count, op, entries, [], len(frame)))
    if op == OP_BURST:
        if udp_length != 16 + 4 * count:
            return Parsed(MALFORMED, reason="UDP length against count")
        address = struct.unpack(">I", payload[4:8])[0]
        words = list(struct.unpack(f">{count}I", payload[8:8 + 4 * count]))
        return Parsed(REGISTER, Request(client, seq, count, op, [(address, 0)], words, len(frame)))
    return Parsed(MALFORMED, reason="op")


def short_reply(seq: int, op: int, status: int, expected: int) -> bytes:
    """Payload of a reply to a request that is not executed."""
    return struct.pack(">HBBI", seq, 0, op | 0x80, (status << 16) | expected)


@dataclasses.dataclass
class Outcome:
    """What the engine does with a request and the payload it sends back."""

    action: str
    payload: bytes
    status: Optional[int] = None
    expected: Optional[int] = None


@dataclasses.dataclass
class SourceEntry:
    newest: int
    executed_at: int


class RegisterProtocol:
    """Source table, stored reply, event destination and the protocol counters of one board.

    Requests are served in arrival order, so the table is checked and updated in the order in
    which ``serve`` is called. Whether a request found the queue full is given by the caller,
    from a mark or from ``QueueTiming``.
    """

    def __init__(self, sources: int = SOURCES) -> None:
        self.size = sources
        self.reset_sys()

    def reset_sys(self) -> None:
        """A clk_sys reset: table, stored reply, event destination and counters cleared."""
        self.table: dict[tuple[bytes, int], SourceEntry] = {}
        self.stored: Optional[tuple[tuple[bytes, int], int, bytes]] = None
        self.destination: Optional[Client] = None
        self.executions = 0
        self.counters = {"UDP_BAD": 0, "QUEUE_FULL": 0, "REQUESTS_REFUSED": 0, "EVENTS_NOWHERE": 0}

    def receive(self, frame: bytes, board_mac: bytes, board_ip: bytes, queue_full: bool = False) -> Parsed:
        """Parser verdict; a malformed request counts in UDP_BAD, a well-formed one that finds
        the queue full in QUEUE_FULL."""
        parsed = parse(frame, board_mac, board_ip)
        if parsed.kind == MALFORMED:
            self.counters["UDP_BAD"] += 1
        elif parsed.kind == REGISTER and queue_full:
            self.counters["QUEUE_FULL"] += 1
            parsed = Parsed(REGISTER, None, "queue full")
        return parsed

    def expected_seq(self, client: Client) -> int:
        entry = self.table.get(client.source)
        return 0 if entry is None else (entry.newest + 1) & SEQ_MASK

    def verdict(self, request: Request) -> tuple[str, Optional[int]]:
        """Row of the sequence rule that the request meets, and the status of a short reply."""
        key = request.client.source
        entry = self.table.get(key)
        if entry is not None and request.seq == entry.newest:
            if self.stored is not None and self.stored[0] == key and self.stored[1] == request.seq:
                return STORED, None
            return REFUSED, STATUS_REPLY_GONE
        if request.seq == 0 or (entry is not None and request.seq == (entry.newest + 1) & SEQ_MASK):
            return EXECUTED, None
        return REFUSED, STATUS_OUT_OF_SEQUENCE

    def serve(self, request: Request, full_reply: bytes) -> Outcome:
        """The engine takes a request: ``full_reply`` is the payload it sends if it executes it."""
        key = request.client.source
        action, status = self.verdict(request)
        if action == STORED:
            return Outcome(STORED, self.stored[2])
        if action == REFUSED:
            self.counters["REQUESTS_REFUSED"] += 1
            expected = self.expected_seq(request.client)
            return Outcome(REFUSED, short_reply(request.seq, request.op, status, expected), status, expected)

        # execute: a new source takes a free entry or the one executed longest ago
        if key not in self.table and len(self.table) >= self.size:
            oldest = min(self.table, key=lambda k: self.table[k].executed_at)
            del self.table[oldest]
        self.executions += 1
        self.table[key] = SourceEntry(request.seq, self.executions)
        self.stored = (key, request.seq, full_reply)
        self._destination(request)
        return Outcome(EXECUTED, full_reply)

    def _destination(self, request: Request) -> None:
        for address, data in request.writes():
            if address == EVENT_DESTINATION:
                self.destination = request.client if data & 1 else None
            if request.op == OP_BURST and address <= SYS_LAST and address not in SYS_WRITABLE:
                break

    def event(self) -> Optional[Client]:
        """Where the next built event goes; None when it is discarded."""
        if self.destination is None:
            self.counters["EVENTS_NOWHERE"] += 1
        return self.destination


# Queue occupancy from a timing estimate. Times are ns at the board's pins, and the constants
# are the terms of the service-time bound (specification 8.7).
BYTE_NS: float = 8.0
PREAMBLE_BYTES: int = 8
FCS_BYTES: int = 4
GAP_BYTES: int = 12
MIN_FRAME: int = 60


def wire_bytes(frame_bytes: int) -> int:
    """Bytes of a frame on the wire without FCS given, preamble, FCS and gap included."""
    return PREAMBLE_BYTES + max(MIN_FRAME, frame_bytes) + FCS_BYTES + GAP_BYTES


def back_to_back(lengths: Sequence[int], start_ns: float = 0.0) -> list[float]:
    """Times at which frames sent back to back end at the pins (last FCS byte)."""
    ends = []
    time = start_ns
    for length in lengths:
        time += (PREAMBLE_BYTES + max(MIN_FRAME, length) + FCS_BYTES) * BYTE_NS
        ends.append(time)
        time += GAP_BYTES * BYTE_NS
    return ends


@dataclasses.dataclass
class ServiceEstimate:
    """Request path of the Ethernet unit, in ns."""

    receive_ns: float = 104.0        # last byte at the pins to the parser's first byte
    parse_ns_per_byte: float = 8.0   # the parser reads the frame at one byte per clk_sys cycle
    start_ns: float = 120.0          # parser verdict and sequence check to the first bus access
    # entry to entry: a clk_sys register, a slot-clocked one through a bridge, a burst table write
    access_ns: dict = dataclasses.field(default_factory=lambda: {"sys": 120.0, "slot": 184.0, "table": 104.0})
    reply_ns: float = 104.0          # last answer to the reply's first byte at the pins

    def execute_ns(self, accesses: Sequence[str]) -> float:
        return self.start_ns + sum(self.access_ns[kind] for kind in accesses)


@dataclasses.dataclass
class Arrival:
    """One register request frame and its bus accesses ('sys', 'slot' or 'table' each)."""

    end_ns: float
    frame_bytes: int
    accesses: list
    reply_bytes: int
    refused: bool = False


@dataclasses.dataclass
class QueueResult:
    full: bool
    first_byte_ns: float
    margin_ns: float                 # time to the nearest slot release, either side
    reply_end_ns: float = 0.0


class QueueTiming:
    """Occupancy of the request queue under a service estimate.

    A slot is taken when the parser reads the first byte of a frame and is released when the
    request's reply has left the pins; the engine takes the next request then. Refused
    requests make no bus access. Nothing else is sent by the board meanwhile.
    """

    def __init__(self, estimate: ServiceEstimate | None = None, slots: int = QUEUE_SLOTS) -> None:
        self.estimate = estimate or ServiceEstimate()
        self.slots = slots

    def run(self, arrivals: Sequence[Arrival]) -> list[QueueResult]:
        estimate = self.estimate
        results = []
        releases: list[float] = []   # reply ends of the requests queued so far
        engine_free = 0.0
        for arrival in arrivals:
            first = arrival.end_ns + estimate.receive_ns

            # full when the newest ``slots`` requests all hold their slots at the first byte
            latest = sorted(releases, reverse=True)[:self.slots]
            bound = latest[-1] if len(latest) == self.slots else float("-inf")
            full = bound > first
            margin = abs(bound - first)
            if full:
                results.append(QueueResult(True, first, margin))
                continue

            # served in arrival order once the previous reply has left
            ready = first + arrival.frame_bytes * estimate.parse_ns_per_byte
            start = max(ready, engine_free)
            answered = start + estimate.execute_ns([] if arrival.refused else arrival.accesses)
            reply_end = answered + estimate.reply_ns + (PREAMBLE_BYTES + max(MIN_FRAME, arrival.reply_bytes)
                                                        + FCS_BYTES) * BYTE_NS
            engine_free = reply_end
            releases.append(reply_end)
            results.append(QueueResult(False, first, margin, reply_end))
        return results
