#!/usr/bin/env python3
"""Ethernet request lists, expected frames and case files of the pin bench.

usage: top_vectors.py CASE|all [--out DIR] [--jobs N]
"""
from __future__ import annotations

import argparse
import concurrent.futures
import dataclasses
import functools
import json
import os
import pathlib
import struct
import sys
import zlib
from dataclasses import dataclass, field

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
from krump import register_protocol as protocol_model  # noqa: E402
from krump.register_protocol import Client  # noqa: E402

GENERATOR = "tb/top/top_vectors.py"
CASES_DIR = REPOSITORY / "tests" / "cases"
OWN_CASES = CASES_DIR / "top_pins"
RUN_START_SLOT = 1024
SLOT_NS = 40

BOARD_MAC = bytes.fromhex("02004B524D50")
BOARD_IP = bytes([192, 168, 1, 100])
HOST_MAC = bytes.fromhex("020000000001")
HOST_IP = bytes([192, 168, 1, 1])
OTHER_MAC = bytes.fromhex("020000000077")
OTHER_IP = bytes([192, 168, 1, 101])
BROADCAST = b"\xff" * 6
HOST_PORT = 50000
HOST = Client(HOST_MAC, HOST_IP, HOST_PORT)
REGISTER_PORT = 0x4B52
EVENT_PORT = 0x4B45
ETHERTYPE_IP = 0x0800
ETHERTYPE_ARP = 0x0806
MIN_PAYLOAD = 46
WILD = None

# register protocol
BURST_WORDS = 255
OP_READ = 1
OP_WRITE = 2
OP_BURST = 3
STATUS_OK = 0
STATUS_ABSENT = 1
STATUS_REFUSED = 2
STATUS_OUT_OF_SEQUENCE = 3
STATUS_REPLY_GONE = 4

# register map (the specification, section 8.1)
ID = 0x0000
VERSION = 0x0004
STATUS = 0x0008
CONTROL = 0x000C
T_LOST = 0x0010
T_STABLE = 0x0014
SEQUENCE = 0x0018
LOSS_COUNT = 0x001C
LANE_DOWN = 0x0020
T_TRAIN = 0x0024
EVENT_DESTINATION = 0x0028
EVENT_DESTINATION_IP = 0x002C
MAC_HIGH = 0x0030
MAC_LOW = 0x0034
IP_ADDRESS = 0x0038
RX_GOOD = 0x0040
RX_BAD_FCS = 0x0044
RX_RUNT = 0x0048
RX_OTHER = 0x004C
RX_OVERFLOW = 0x0050
TX_FRAMES = 0x0054
UDP_BAD = 0x0058
EVENTS_SENT = 0x005C
QUEUE_FULL = 0x0060
EVENTS_NOWHERE = 0x0064
ARP_ICMP = 0x0068
REQUESTS_REFUSED = 0x006C
RUN_SLOTS = 0x00A4
BITS = 0x00A8
COUNTER_CLEARS = 0x00B4
EVENT_DESTINATION_MAC_HIGH = 0x00B8
EVENT_DESTINATION_MAC_LOW = 0x00BC
DROPS = 0x00C0
DROPS_NO_T0 = 0x00D0
LOW_CONDITIONS_MIRROR = 0x00E0
LOW_BITS_MIRROR = 0x00E4
ADMITTED = 0x00E8
FIND_THRESHOLD = 0x0100
Z_CUT = 0x0104
S_CUT = 0x0108
W_MULT = 0x010C
L_ACC = 0x0110
APPLY_SLOT = 0x0114
READOUT_WINDOW = 0x0118
SLOT_NOW = 0x011C
Z_LOW = 0x0120
S_LOW = 0x0124
LOW_PRESCALE = 0x0128
DROP_BUSY = 0x0200
DROP_LATE = 0x0210
LOW_CONDITIONS = 0x0220
LOW_BITS = 0x0224
LINK_ERR_0 = 0x0300
PAGE_SWITCH_SLOT = 0x0400
PAGE_ACTIVE = 0x0404
PHASE_ERRORS = 0x0500
FIT_COUNT = 0x0504
TABLE_WINDOW = 0x10000
CLASSIFIER_STRIDE = 0x20000
PAGE_STRIDE = 0x8000

# T_TRAIN and T_STABLE as the pin bench sets them through krump_top's parameters
RESET_VALUES = {
    ID: 0x4B524D50, MAC_HIGH: 0x00000200, MAC_LOW: 0x4B524D50, IP_ADDRESS: 0xC0A80164,
    T_TRAIN: 50000, T_STABLE: 250, FIND_THRESHOLD: 3, Z_CUT: 60, W_MULT: 3, READOUT_WINDOW: 0x00000702,
    T_LOST: 125, PAGE_ACTIVE: 0, PHASE_ERRORS: 0, S_CUT: 93, L_ACC: 10, APPLY_SLOT: 0,
    Z_LOW: 120, S_LOW: 32, LOW_PRESCALE: 8,
}


def reset_value(address: int, upgrade: bool = False) -> int:
    """Reset value of a register in one image; S_CUT is tuned for each image's networks."""
    if address == S_CUT:
        from krump import network
        return network.upgrade_s_cut() if upgrade else network.default_s_cut()
    return RESET_VALUES[address]

# reset nets the request list can wait for
RESET_SYS = 0
RESET_CLK_RX = 1
RESET_CLK125 = 2
# The receive reset's request in clk_sys falls two RXC edges before reset_clk_rx does. A frame sent
# then has a preamble byte at the pins at the last edge of the reset, the first byte that the
# receive logic takes (tb/top/README.md, "Checks").
RESET_RX_REQUEST = 3


def crc32(data: bytes) -> bytes:
    """Frame check sequence, least significant byte first."""
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ones_complement(data: bytes) -> int:
    """Internet checksum."""
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(destination: bytes, source: bytes, ethertype: int, payload: bytes, pad: bool = True) -> bytes:
    """Frame without FCS, padded to 60 bytes."""
    frame = destination + source + struct.pack(">H", ethertype) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame


def ipv4(source: bytes, destination: bytes, protocol: int, payload: bytes, ident: int = 0) -> bytes:
    header = struct.pack(">BBHHHBB", 0x45, 0, 20 + len(payload), ident, 0x4000, 64, protocol)
    header += b"\0\0" + source + destination
    checksum = ones_complement(header)
    return header[:10] + struct.pack(">H", checksum) + header[12:] + payload


def udp(source: bytes, destination: bytes, source_port: int, destination_port: int, payload: bytes) -> bytes:
    length = 8 + len(payload)
    pseudo = source + destination + struct.pack(">BBH", 0, 17, length)
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    checksum = ones_complement(pseudo + header + payload) or 0xFFFF
    return struct.pack(">HHHH", source_port, destination_port, length, checksum) + payload


def arp(operation: int, sender_mac: bytes, sender_ip: bytes, target_mac: bytes, target_ip: bytes) -> bytes:
    return struct.pack(">HHBBH", 1, ETHERTYPE_IP, 6, 4, operation) + sender_mac + sender_ip + target_mac + target_ip


def icmp_echo(kind: int, ident: int, sequence: int, data: bytes) -> bytes:
    body = struct.pack(">BBHHH", kind, 0, 0, ident, sequence) + data
    return body[:2] + struct.pack(">H", ones_complement(body)) + body[4:]


@dataclass
class Expected:
    """An expected frame as bytes, None for a byte the specification leaves free. Tags ask the
    tester for more: ``delay:KIND:LINE`` measures the time from the end of request line LINE to
    the end of this frame against the bound ``+bound_KIND_ns``, ``rates`` checks the rate
    counters of a read against the model."""

    stream: str
    data: list
    optional: bool = False
    alternative: bool = False
    tags: list = field(default_factory=list)

    def line(self) -> str:
        text = "".join("xx" if b is None else f"{b:02x}" for b in self.data)
        flag = "alt" if self.alternative else "opt" if self.optional else "req"
        return f"{self.stream} {flag} {text}" + (f" {','.join(self.tags)}" if self.tags else "")


def expect_ip_frame(destination_mac: bytes, destination_ip: bytes, protocol: int, payload: list,
                    board_mac: bytes = BOARD_MAC, board_ip: bytes = BOARD_IP) -> list:
    """Board frame carrying an IPv4 packet: identification 0, DF, TTL 64, zero padding to 60 bytes."""
    header = ipv4(board_ip, destination_ip, protocol, bytes(len(payload)), ident=0)[:20]
    frame = list(destination_mac + board_mac + struct.pack(">H", ETHERTYPE_IP) + header) + list(payload)
    if len(frame) < 60:
        frame += [0] * (60 - len(frame))
    return frame


def expect_udp(destination_port: int, source_port: int, payload: list, destination_ip: bytes = HOST_IP,
               destination_mac: bytes = HOST_MAC, board_mac: bytes = BOARD_MAC, board_ip: bytes = BOARD_IP) -> list:
    """Board UDP datagram, checksum 0x0000."""
    body = list(struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0)) + list(payload)
    return expect_ip_frame(destination_mac, destination_ip, 17, body, board_mac, board_ip)


@dataclass
class Entry:
    address: int
    data: int = 0
    status: int | None = STATUS_OK
    value: int | None = None         # expected read value, None when free


@dataclass
class Case:
    """Request list and expected frames of one case. Every register request goes through the
    protocol model, which gives the reply the board sends: the full reply, the stored one or a
    short one."""

    name: str
    requests: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    replies: int = 0                 # reply-stream frames expected so far
    note: str = ""
    counters: dict = field(default_factory=lambda: {k: 0 for k in (
        RX_GOOD, RX_BAD_FCS, RX_RUNT, RX_OTHER, RX_OVERFLOW, TX_FRAMES)})
    arp_replies: int = 0
    echo_replies: int = 0
    events: int = 0
    files: dict = field(default_factory=dict)      # name: lines written into the case
    links: dict = field(default_factory=dict)      # name: file of another case it points to
    meta: dict = field(default_factory=dict)
    board_mac: bytes = BOARD_MAC     # the board's address as the host knows it
    board_ip: bytes = BOARD_IP
    protocol: protocol_model.RegisterProtocol = field(default_factory=protocol_model.RegisterProtocol)
    next_seq: dict = field(default_factory=dict)   # client: seq of its next new request
    icmp_streams: bool = False       # ARP and echo replies compared in streams of their own
    events_nowhere: int = 0          # events the case means to be discarded
    outcome: protocol_model.Outcome | None = None  # the model's outcome of the last request

    def send(self, frame: bytes, when: str = "gap", first: int = 0, second: int = 0, action: str = "send",
             value: int = 0) -> int:
        """Append a request line; returns its line number in eth_requests.txt."""
        self.requests.append(f"{when} {first} {second} {action} {value} {frame.hex()}")
        return len(self.requests) + 1

    def act(self, action: str, value: int, when: str = "gap", first: int = 0, second: int = 0) -> None:
        self.requests.append(f"{when} {first} {second} {action} {value} -")

    def expect(self, data: list, stream: str = "reply", optional: bool = False, tags: list | None = None) -> None:
        self.expected.append(Expected(stream, data, optional, tags=list(tags or [])))
        if not optional and stream != "event":
            self.counters[TX_FRAMES] += 1
            if stream == "reply":
                self.replies += 1

    def good_frame(self) -> None:
        self.counters[RX_GOOD] += 1

    # ARP and ICMP
    def arp_request(self, target_ip: bytes | None = None, measure: str = "", **when) -> None:
        target_ip = self.board_ip if target_ip is None else target_ip
        line = self.send(ethernet(BROADCAST, HOST_MAC, ETHERTYPE_ARP, arp(1, HOST_MAC, HOST_IP, bytes(6), target_ip)),
                         **when)
        self.good_frame()
        if target_ip == self.board_ip:
            self.expect(list(ethernet(HOST_MAC, self.board_mac, ETHERTYPE_ARP,
                                      arp(2, self.board_mac, self.board_ip, HOST_MAC, HOST_IP))),
                        "arp" if self.icmp_streams else "reply", tags=[f"delay:{measure}:{line}"] if measure else [])
            self.arp_replies += 1
        else:
            self.counters[RX_OTHER] += 1

    def ping(self, size: int, sequence: int, measure: str = "", **when) -> None:
        data = bytes((i * 7 + sequence) & 0xFF for i in range(size))
        request = icmp_echo(8, 0x1234, sequence, data)
        line = self.send(ethernet(self.board_mac, HOST_MAC, ETHERTYPE_IP,
                                  ipv4(HOST_IP, self.board_ip, 1, request, sequence)), **when)
        self.good_frame()
        self.expect(expect_ip_frame(HOST_MAC, HOST_IP, 1, list(icmp_echo(0, 0x1234, sequence, data)),
                                    self.board_mac, self.board_ip),
                    "echo" if self.icmp_streams else "reply", tags=[f"delay:{measure}:{line}"] if measure else [])
        self.echo_replies += 1

    # register protocol
    def register_frame(self, payload: bytes, client: Client = HOST) -> bytes:
        return ethernet(self.board_mac, client.mac, ETHERTYPE_IP,
                        ipv4(client.ip, self.board_ip, 17, udp(client.ip, self.board_ip, client.port, REGISTER_PORT,
                                                               payload)))

    def take_seq(self, client: Client, seq: int | None) -> int:
        """The client's next seq, counted up; an explicit seq (a repeat, a restart) leaves the count."""
        if seq is not None:
            return seq
        seq = self.next_seq.get(client, 0)
        self.next_seq[client] = (seq + 1) & 0xFFFF
        return seq

    def reset_sys(self) -> None:
        """A clk_sys reset: the model's table and destination are cleared and every client starts again."""
        self.protocol.reset_sys()
        self.next_seq.clear()

    def restart(self, client: Client = HOST) -> None:
        """The client starts again from seq 0, as after a clk_sys reset or an eviction."""
        self.next_seq[client] = 0

    def submit(self, frame: bytes, full_reply: list, client: Client, optional: bool, answered: bool,
               queue_full: bool, reply_board: tuple | None, tags: list, **when) -> None:
        """Send a register request and expect what the model says the board sends back."""
        line = self.send(frame, **when)
        self.good_frame()
        self.outcome = None
        if not answered:
            return
        parsed = self.protocol.receive(frame, self.board_mac, self.board_ip, queue_full)
        if parsed.kind != protocol_model.REGISTER:
            raise SystemExit(f"top_vectors: {self.name}: a request the model takes as {parsed.kind}: {parsed.reason}")
        if parsed.request is None:
            return
        self.outcome = self.protocol.serve(parsed.request, full_reply)
        board_mac, board_ip = reply_board or (self.board_mac, self.board_ip)
        tags = [tag.replace("LINE", str(line)) for tag in tags]
        self.expect(expect_udp(client.port, REGISTER_PORT, list(self.outcome.payload), client.ip, client.mac,
                               board_mac, board_ip), optional=optional, tags=tags)

    def access(self, operation: int, entries: list, optional: bool = False, answered: bool = True,
               padding: int = 0, client: Client = HOST, seq: int | None = None, queue_full: bool = False,
               reply_board: tuple | None = None, measure: str = "", rates: bool = False, **when) -> int:
        """Read or write request; entries' status and value give the full reply. ``padding``
        bytes follow the IP packet in the frame, which the board ignores."""
        if seq is None and client not in self.next_seq and (
                operation != OP_READ or any(DROP_BUSY <= e.address < DROP_BUSY + 16 for e in entries)):
            raise SystemExit(f"top_vectors: {self.name}: a client's first request must be a read that may be repeated")
        seq = self.take_seq(client, seq)
        payload = struct.pack(">HBB", seq, len(entries), operation)
        for entry in entries:
            payload += struct.pack(">II", entry.address, entry.data)
        reply = list(struct.pack(">HBB", seq, len(entries), operation | 0x80))
        for entry in entries:
            reply += list(struct.pack(">I", entry.address))
            if operation == OP_WRITE:
                reply += list(struct.pack(">I", entry.data))
            elif entry.value is None:
                reply += [WILD] * 4
            else:
                reply += list(struct.pack(">I", entry.value))
            reply += [WILD] * 4 if entry.status is None else list(struct.pack(">I", entry.status))
        tags = ([f"delay:{measure}:LINE"] if measure else []) + (["rates"] if rates else [])
        self.submit(self.register_frame(payload, client) + bytes(padding), reply, client, optional, answered,
                    queue_full, reply_board, tags, **when)
        return seq

    def read(self, pairs: list, **keywords) -> int:
        return self.access(OP_READ, [Entry(a, 0, s, v) for a, v, s in pairs], **keywords)

    def write(self, pairs: list, **keywords) -> int:
        return self.access(OP_WRITE, [Entry(a, d, s) for a, d, s in pairs], **keywords)

    def burst(self, address: int, words: list, performed: int, status: int, client: Client = HOST,
              seq: int | None = None, queue_full: bool = False, measure: str = "", optional: bool = False,
              **when) -> int:
        if seq is None and client not in self.next_seq:
            raise SystemExit(f"top_vectors: {self.name}: a client's first request must be a read that may be repeated")
        seq = self.take_seq(client, seq)
        payload = struct.pack(">HBBI", seq, len(words), OP_BURST, address)
        payload += b"".join(struct.pack(">I", w) for w in words)
        reply = list(struct.pack(">HBBIII", seq, len(words), OP_BURST | 0x80, address, performed, status))
        self.submit(self.register_frame(payload, client), reply, client, optional, True, queue_full, None,
                    [f"delay:{measure}:LINE"] if measure else [], **when)
        return seq

    def malformed(self, payload: bytes, client: Client = HOST, **when) -> None:
        frame = self.register_frame(payload, client)
        self.send(frame, **when)
        self.good_frame()
        parsed = self.protocol.receive(frame, self.board_mac, self.board_ip)
        if parsed.kind != protocol_model.MALFORMED:
            raise SystemExit(f"top_vectors: {self.name}: a malformed request the model takes as {parsed.kind}")

    def event_destination(self, client: Client = HOST, **when) -> int:
        """The client takes the event stream (EVENT_DESTINATION bit 0)."""
        return self.write([(EVENT_DESTINATION, 1, STATUS_OK)], client=client, **when)

    def event(self, words: list, optional: bool = False, free_words: tuple = (), client: Client | None = None) -> None:
        """An event datagram to the client given, or else to the model's event destination; an
        event while no destination is set is discarded and counted in EVENTS_NOWHERE."""
        target = client or self.protocol.event()
        if target is None:
            return
        payload = list(b"".join(struct.pack(">I", w) for w in words))
        for index in free_words:
            payload[4 * index:4 * index + 4] = [WILD] * 4
        self.expect(expect_udp(target.port, EVENT_PORT, payload, target.ip, target.mac), stream="event",
                    optional=optional)
        if not optional:
            self.events += 1
            self.counters[TX_FRAMES] += 1

    def alternative(self, data: list) -> None:
        """Another reply the last expected frame may be replaced by."""
        self.expected.append(Expected(self.expected[-1].stream, data, False, True, list(self.expected[-1].tags)))

    def wait_replies(self) -> dict:
        """Condition: every reply so far has come back."""
        return {"when": "replies", "first": self.replies}

    def write_files(self, out: pathlib.Path, command: str) -> None:
        out.mkdir(parents=True, exist_ok=True)
        header = f"# generated by `{command}`"
        for name, lines in self.files.items():
            # never write through a link left by an older version of the case
            if (out / name).is_symlink():
                (out / name).unlink()
            with open(out / name, "w") as handle:
                handle.write(f"{header}; {lines[0]}\n")
                for line in lines[1:]:
                    handle.write(line + "\n")
        for name, target in self.links.items():
            link = out / name
            if link.is_symlink() or link.exists():
                link.unlink()
            os.symlink(os.path.relpath(CASES_DIR / target, out.resolve()), link)
        if self.meta:
            (out / "meta.json").write_text(json.dumps(dict(self.meta, generated_by=command), indent=1,
                                                      sort_keys=True) + "\n")
        with open(out / "eth_requests.txt", "w") as handle:
            handle.write(f"{header}; when first second action value frame (without FCS)\n")
            for line in self.requests:
                handle.write(line + "\n")
        with open(out / "eth_expect.txt", "w") as handle:
            handle.write(f"{header}; stream req|opt|alt frame without FCS, xx a free byte; tags\n")
            for item in self.expected:
                handle.write(item.line() + "\n")


def counter_reads(case: Case, **when) -> None:
    """Read the receive and transmit counters; the reading request itself is counted as received."""
    counters = dict(case.counters)
    counters[RX_GOOD] += 1
    counters[EVENTS_SENT] = case.events
    model = case.protocol.counters
    counters.update({UDP_BAD: model["UDP_BAD"], QUEUE_FULL: model["QUEUE_FULL"],
                     EVENTS_NOWHERE: model["EVENTS_NOWHERE"], REQUESTS_REFUSED: model["REQUESTS_REFUSED"],
                     ARP_ICMP: case.arp_replies | (case.echo_replies << 16)})
    entries = [(address, value, STATUS_OK) for address, value in sorted(counters.items())]
    case.read(entries, **when)


def quiet_timing(case: Case, source: str = "top_nominal", slots: int = 10000) -> None:
    """The source case's records and frames with a timing link that sends no accept."""
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [f"{IDLE_PAYLOAD:05x}"] * slots
    for name_ in ("links.hex", "expect_F.hex", "expect_F_upgrade.hex"):
        case.links[name_] = f"{source}/{name_}"


def basic_case() -> Case:
    """ARP, ping, register round trips, refused accesses, dropped frames and counters."""
    case = Case("eth_basic")
    quiet_timing(case)
    start = {"when": "slot", "first": 1, "second": 100}
    case.arp_request(**start)
    case.ping(56, 1, **case.wait_replies())
    case.ping(1472, 2, **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (MAC_HIGH, RESET_VALUES[MAC_HIGH], STATUS_OK),
               (MAC_LOW, RESET_VALUES[MAC_LOW], STATUS_OK), (IP_ADDRESS, RESET_VALUES[IP_ADDRESS], STATUS_OK),
               (T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK), (READOUT_WINDOW, RESET_VALUES[READOUT_WINDOW], STATUS_OK),
               (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK), (PAGE_ACTIVE, 0, STATUS_OK)],
              **case.wait_replies())
    case.write([(T_TRAIN, 50001, STATUS_OK), (READOUT_WINDOW, 0x00000503, STATUS_OK)], **case.wait_replies())
    case.read([(T_TRAIN, 50001, STATUS_OK), (READOUT_WINDOW, 0x00000503, STATUS_OK)], **case.wait_replies())
    case.write([(T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK), (READOUT_WINDOW, RESET_VALUES[READOUT_WINDOW], STATUS_OK)],
               **case.wait_replies())

    # refused: read-only, unmapped, table read, table write to the page in use
    case.write([(ID, 0x12345678, STATUS_REFUSED)], **case.wait_replies())
    case.read([(0x0FFC, None, STATUS_REFUSED), (0x0002FFFC, None, STATUS_REFUSED), (ID, RESET_VALUES[ID], STATUS_OK)],
              **case.wait_replies())
    case.write([(TABLE_WINDOW, 0x1FF, STATUS_REFUSED)], **case.wait_replies())
    case.burst(TABLE_WINDOW + PAGE_STRIDE, [0x001, 0x002, 0x003, 0x004], 4, 0, **case.wait_replies())

    # A request that arrives while another is served waits in the queue and is answered. A repeat
    # of the newest request gets the stored reply, a repeat of an older one status 3.
    words = [0x100 + n for n in range(BURST_WORDS)]
    served = case.burst(TABLE_WINDOW + PAGE_STRIDE + 0x400, words, BURST_WORDS, 0, **case.wait_replies())
    queued = case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="gap", first=0)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], seq=queued, **case.wait_replies())
    case.burst(TABLE_WINDOW + PAGE_STRIDE + 0x400, words, BURST_WORDS, 0, seq=served, **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], **case.wait_replies())

    # ARP and echo requests for another IP address are good frames that get no reply
    case.arp_request(OTHER_IP, **case.wait_replies())
    case.send(ethernet(BOARD_MAC, HOST_MAC, ETHERTYPE_IP,
                       ipv4(HOST_IP, OTHER_IP, 1, icmp_echo(8, 0x1234, 77, bytes(32)), 77)), when="gap", first=200)
    case.good_frame()
    case.counters[RX_OTHER] += 1

    # dropped frames
    good = case.register_frame(struct.pack(">HBBII", 0x7000, 1, OP_READ, ID, 0))
    case.send(good, **case.wait_replies(), action="badfcs")
    case.counters[RX_BAD_FCS] += 1
    case.send(good, when="gap", first=200, action="rxer", value=30)
    case.counters[RX_BAD_FCS] += 1
    case.send(good, when="gap", first=200, action="badpreamble", value=3)
    case.counters[RX_BAD_FCS] += 1
    runt = ethernet(BOARD_MAC, HOST_MAC, ETHERTYPE_IP, bytes(40), pad=False)
    case.send(runt, when="gap", first=200)
    case.counters[RX_RUNT] += 1
    other = ethernet(OTHER_MAC, HOST_MAC, ETHERTYPE_IP,
                     ipv4(HOST_IP, OTHER_IP, 17, udp(HOST_IP, OTHER_IP, HOST_PORT, REGISTER_PORT,
                                                     struct.pack(">HBBII", 0x7001, 1, OP_READ, ID, 0))))
    case.send(other, when="gap", first=200)
    case.counters[RX_OTHER] += 1

    # malformed register requests: length against count, count 0, count over 120, unknown op
    case.malformed(struct.pack(">HBBII", 0x7100, 2, OP_READ, ID, 0), when="gap", first=200)
    case.malformed(struct.pack(">HBB", 0x7101, 0, OP_READ), when="gap", first=200)
    case.malformed(struct.pack(">HBB", 0x7102, 121, OP_READ) + bytes(8 * 121), when="gap", first=200)
    case.malformed(struct.pack(">HBBII", 0x7103, 1, 9, ID, 0), when="gap", first=200)
    counter_reads(case, when="gap", first=2000)
    return case


def echo_case() -> Case:
    """Self-test on the echo stand-in: every good frame comes back unchanged."""
    case = Case("echo")
    frames = [ethernet(BROADCAST, HOST_MAC, ETHERTYPE_ARP, arp(1, HOST_MAC, HOST_IP, bytes(6), BOARD_IP))]
    frames += [ethernet(BOARD_MAC, HOST_MAC, ETHERTYPE_IP,
                        ipv4(HOST_IP, BOARD_IP, 1, icmp_echo(8, 1, n, bytes(range(size % 256)) * (size // 256 + 1))))
               for n, size in enumerate((18, 300, 1400))]
    frames.append(case.register_frame(struct.pack(">HBBII", 1, 1, OP_READ, ID, 0)))
    for index, frame in enumerate(frames):
        case.send(frame, when="time" if index == 0 else "gap", first=20 if index == 0 else 0)
        case.expect(list(frame))
    # dropped by the stand-in as by a MAC
    case.send(frames[1], when="gap", first=100, action="badfcs")
    case.send(frames[2], when="gap", first=100, action="rxer", value=50)
    case.send(frames[4], when="gap", first=100)
    case.expect(list(frames[4]))
    return case


def status_reads(case: Case, status: int, **when) -> None:
    """clk_sys registers answer; the main-path registers answer with the given status."""
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK),
               (MAC_LOW, RESET_VALUES[MAC_LOW], STATUS_OK), (LOSS_COUNT, None, STATUS_OK)], **when)
    main_path = [(Z_CUT, RESET_VALUES[Z_CUT]), (READOUT_WINDOW, RESET_VALUES[READOUT_WINDOW]),
                 (SLOT_NOW, None), (LINK_ERR_0, None), (PAGE_ACTIVE, 0), (PHASE_ERRORS, 0), (FIT_COUNT, None)]
    case.read([(a, 0 if status == STATUS_ABSENT else v, status) for a, v in main_path], **case.wait_replies())
    case.write([(Z_CUT, RESET_VALUES[Z_CUT], status), (W_MULT, RESET_VALUES[W_MULT], status)], **case.wait_replies())
    case.burst(TABLE_WINDOW + PAGE_STRIDE + 0x40, [0x011, 0x012], 2, 0, **case.wait_replies())


def clock_stop_case() -> Case:
    """Registers while the slot clock is stopped, and the same requests after it returns."""
    case = Case("eth_clock_stop")
    quiet_timing(case)
    case.note = "run with +loss_at=1200 +loss_count=1 +loss_ps=6000000"
    status_reads(case, STATUS_OK, when="slot", first=1, second=100)
    status_reads(case, STATUS_ABSENT, when="stopped", first=1, second=2000)
    status_reads(case, STATUS_OK, when="slot", first=2, second=100)
    case.read([(LOSS_COUNT, 1, STATUS_OK)], **case.wait_replies())
    return case


# readout (the specification, section 10)
ACCEPT_PAYLOAD = 0x30000
IDLE_PAYLOAD = 0x20000
ACCEPT_RATE_HZ = 20000
READOUT_COUNTERS = 0x0070


TAIL_SLOTS = 128


@functools.lru_cache(maxsize=None)
def fields_after_records(source: str) -> tuple:
    """F of a case's frames and of the frames after its records end. A track in the last slots
    still leaves its decision in the frames after them, so the model runs over the records with
    TAIL_SLOTS empty slots added."""
    from krump import model as m
    from krump import readout, vectors
    records, _, fields = readout.read_case(CASES_DIR / source)
    padded = np.concatenate([records, np.zeros((TAIL_SLOTS, records.shape[1]), dtype=records.dtype)])
    trace, _ = vectors.model_both_images(padded.reshape(len(padded), 8, 3), m.ModelParams())
    if list(trace.F[:len(fields)]) != fields:
        raise SystemExit(f"top_vectors: the model no longer gives the frames of {source}")
    return tuple(int(v) for v in trace.F)


def readout_model(source: str, accept_slots: list, slots: int, extend_empty: bool = False,
                  expect: str = "expect_F.hex"):
    """Events the readout model builds from a case's records and F for accepts in model slots."""
    from krump import readout
    records, _, fields = readout.read_case(CASES_DIR / source, expect)
    if extend_empty:
        # empty occupancy after the records: every later frame carries only the run bit and e mod 16
        fields = list(fields_after_records(source))
        for i in range(len(fields), slots + 64):
            fields.append(0x100 | (((i + RUN_START_SLOT - 40) % 16) << 12))
    ring = readout.Ring(records, fields)
    accepted = set(accept_slots)
    timing = [ACCEPT_PAYLOAD if i in accepted else IDLE_PAYLOAD for i in range(slots)]
    result = readout.build(ring, readout.accepts_of(timing), readout.Config(), RUN_START_SLOT,
                           ring.last_slot() + readout.FIELD_DELAY - 10)
    return timing, result


def poisson_slots(seed: int, first: int, last: int) -> list:
    rng = np.random.default_rng(seed)
    probability = ACCEPT_RATE_HZ * SLOT_NS * 1e-9
    return [int(i) for i in np.flatnonzero(rng.random(last - first) < probability) + first]


def readout_case(name: str, source: str, accept_slots: list, slots: int, extend_empty: bool = False,
                 end_reads: bool = True, expect: str = "expect_F.hex") -> Case:
    """Events of the accepts, sent to the host of the first register request."""
    from krump import readout
    case = Case(name)
    timing, result = readout_model(source, accept_slots, slots, extend_empty, expect)
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), accepts at "
                                f"{ACCEPT_RATE_HZ} Hz or as listed"] + [f"{v:05x}" for v in timing]
    for name_ in ("links.hex", "expect_F.hex", "expect_F_upgrade.hex"):
        case.links[name_] = f"{source}/{name_}"
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    case.event_destination(**case.wait_replies())
    built = [e for e in result.events if e.status == readout.BUILT]
    for event in built:
        case.event(event.words, optional=event.uncertain)
    case.meta = {"accepts": len(accept_slots), "events_built": result.events_built,
                 "dropped_full": result.dropped_full, "uncertain": sum(e.uncertain for e in built),
                 "bytes_per_event": 4 * built[0].length if built else 0}
    if end_reads and not any(e.uncertain for e in result.events):
        case.read([(READOUT_COUNTERS, result.accepts_seen, STATUS_OK),
                   (READOUT_COUNTERS + 4, result.events_built, STATUS_OK),
                   (READOUT_COUNTERS + 8, result.dropped_full, STATUS_OK),
                   (READOUT_COUNTERS + 12, 0, STATUS_OK), (EVENTS_SENT, case.events, STATUS_OK),
                   (EVENTS_NOWHERE, 0, STATUS_OK)], when="events", first=case.events)
    return case


def readout_20k_case() -> Case:
    return readout_case("readout_20k", "top_nominal", poisson_slots(3101, 300, 9800), 10000)


def readout_burst_case() -> Case:
    accepts = [1000, 1001, 1002, 1003, 1004, 2000, 2001, 2010] + list(range(3000, 3020)) + [6000, 6003]
    return readout_case("readout_burst", "top_saturated", accepts, 10000)


def readout_sustained_case() -> Case:
    # the model's ring does not follow the 16-bit slot counter through its wrap at 65,536
    slots = 60000
    case = readout_case("readout_sustained", "top_empty", poisson_slots(3102, 300, slots - 200), slots,
                        extend_empty=True)
    case.links.pop("expect_F_upgrade.hex")
    return case


# a reset of one domain alone in mid-traffic (the specification, section 7.3)
RESET_ACCEPTS = [400, 700, 1000, 1300, 1600, 1900, 2200, 2500, 2800, 3100, 3400]
RESET_SLOT = 2000
PARTIAL_SLOTS = 60           # an accept this close before a reset may leave a partial event
EVENT_NUMBER_WORD = 1
EVENT_FLAGS_WORD = 3


def run_two_events(case: Case, result, reset_slot: int, numbers_known: bool = True,
                   partial_slots: int = PARTIAL_SLOTS) -> None:
    """Events of the run before the reset, then the same accepts replayed after the recovery.

    Numbers go on from the accepts taken before the reset, and the first event after it has flag
    bit 2, and bit 0 when accepts were lost (the specification, section 10.6). After a clk_sys
    reset the numbers and flags are left free.
    """
    from krump import readout
    case.expected = [item for item in case.expected if item.stream != "event"]
    case.events = 0
    taken = 0
    last_sent = -1
    for event in result.events:
        slot = event.accept_slot - RUN_START_SLOT - readout.ACCEPT_DELAY
        if slot >= reset_slot:
            continue
        taken += 1
        if event.status != readout.BUILT:
            continue
        if slot < reset_slot - partial_slots:
            case.event(event.words)
            last_sent = event.number
        else:
            case.event(event.words, optional=True)
    first = True
    for event in result.events:
        if event.status != readout.BUILT:
            continue
        words = list(event.words)
        words[EVENT_NUMBER_WORD] = event.number + taken
        if first and event.number + taken != last_sent + 1:
            words[EVENT_FLAGS_WORD] |= readout.FLAG_GAP
        first = False
        case.event(words, free_words=() if numbers_known else (EVENT_NUMBER_WORD, EVENT_FLAGS_WORD))


def reset_rx_case() -> Case:
    """RXC stopped in the middle of a frame while events flow; the first request after the reset."""
    case = readout_case("reset_clk_rx", "top_nominal", RESET_ACCEPTS, 10000, end_reads=False)
    case.note = "clk_rx reset by an RXC stop of 3 us"
    case.ping(1472, 9, when="slot", first=1, second=RESET_SLOT)
    case.expected.pop()
    case.counters[TX_FRAMES] -= 1
    case.replies -= 1
    case.echo_replies -= 1
    case.counters[RX_GOOD] -= 1
    case.act("rxc_stop", 3000, when="started", first=4000)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (RX_GOOD, case.counters[RX_GOOD] + 1, STATUS_OK)],
              when="reset_end", first=RESET_CLK_RX, second=0)
    case.ping(56, 10, **case.wait_replies())
    case.read([(RX_BAD_FCS, 1, STATUS_OK), (RX_RUNT, 0, STATUS_OK), (RX_OVERFLOW, 0, STATUS_OK),
               (EVENTS_SENT, len(RESET_ACCEPTS), STATUS_OK)],
              when="events", first=len(RESET_ACCEPTS))
    return case


def reset_sys_case() -> Case:
    """Oscillator stopped: clk_sys reset, registers back to reset values, then a full recovery."""
    case = readout_case("reset_clk_sys", "top_nominal", RESET_ACCEPTS, 10000, end_reads=False)
    case.write([(T_TRAIN, 50001, STATUS_OK)], when="slot", first=1, second=100)
    case.act("recovery", 0, when="slot", first=1, second=RESET_SLOT)
    case.act("osc_stop", 2000, when="now")
    # asked while in reset: never answered
    case.send(case.register_frame(struct.pack(">HBBII", 0x7200, 1, OP_READ, ID, 0)), when="reset_start",
              first=RESET_SYS, second=200)
    # the reset clears the source table and the event destination: seq 0 again, then the destination
    case.reset_sys()
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK),
               (RX_GOOD, 1, STATUS_OK)], when="reset_end", first=RESET_SYS, second=0)
    case.event_destination(**case.wait_replies())
    case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], when="slot", first=2, second=100)
    from krump import readout
    _, result = readout_model("top_nominal", RESET_ACCEPTS, 10000)
    # an event on the wire when clk_sys resets is cut (up to 7 us, about 175 slots, per event)
    run_two_events(case, result, RESET_SLOT, numbers_known=False, partial_slots=300)
    return case


def reset_clk125_case() -> Case:
    """CONTROL bit 0 forces a recovery in mid-traffic; the first request after the clk125 reset ends."""
    case = readout_case("reset_clk125", "top_nominal", RESET_ACCEPTS, 10000, end_reads=False)
    case.act("recovery", 0, when="slot", first=1, second=RESET_SLOT)
    case.write([(CONTROL, 1, STATUS_OK)], when="now")
    case.write([(CONTROL, 0, STATUS_OK)], **case.wait_replies())
    case.read([(Z_CUT, 0, STATUS_ABSENT)], when="gap", first=1000)
    case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK), (LOSS_COUNT, None, STATUS_OK)],
              when="reset_end", first=RESET_CLK125, second=0)
    case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], when="slot", first=2, second=100)
    from krump import readout
    _, result = readout_model("top_nominal", RESET_ACCEPTS, 10000)
    run_two_events(case, result, RESET_SLOT)
    return case


def readout_loss_case() -> Case:
    """Slot clock stopped while events are built (design review DR-9)."""
    accepts = RESET_ACCEPTS + list(range(RESET_SLOT - 40, RESET_SLOT - 8, 4))
    case = readout_case("readout_loss", "top_nominal", sorted(accepts), 10000, end_reads=False)
    case.note = "run with +loss_at=2000 +loss_count=1"
    from krump import readout
    _, result = readout_model("top_nominal", sorted(accepts), 10000)
    run_two_events(case, result, RESET_SLOT)
    case.read([(READOUT_COUNTERS + 12, None, STATUS_OK)], when="events", first=case.events)
    return case


# CONTROL bit 0 in RUN with no records on any link: the frame of the HOLD entry and the lanes up
# to the restart's training words (the specification, sections 1.5 and 7.2)
LINK_STOP_SLOTS = 500
LINK_STOP_SLOT = 300


def link_stop_empty_case() -> Case:
    """Zero occupancy, then a CONTROL = 1 write in RUN. Every frame is the model's empty frame
    (run bit, image bit and e mod 16), so a frame cut at the edge-clock stop differs from the model."""
    from krump import model as m
    from krump import vectors
    case = Case("link_stop_empty")
    records = np.zeros((LINK_STOP_SLOTS, 8, 3), dtype=np.int64)
    trace, upgrade_f = vectors.model_both_images(records, m.ModelParams())
    case.files["links.hex"] = ["records of data slot i (18 bit), none on any link, l0r0 .. l7r2"] + [
        " ".join(vectors.hex_field(int(v), 18) for v in row.reshape(-1)) for row in records]
    case.files["expect_F.hex"] = ["F (68 bit) sent in slot i, shipping image"] + [
        vectors.hex_field(v, 68) for v in trace.F]
    case.files["expect_F_upgrade.hex"] = ["F (68 bit) sent in slot i, upgrade image"] + [
        vectors.hex_field(v, 68) for v in upgrade_f]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [
        f"{IDLE_PAYLOAD:05x}"] * LINK_STOP_SLOTS
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    case.act("recovery", 0, when="slot", first=1, second=LINK_STOP_SLOT)
    case.write([(CONTROL, 1, STATUS_OK)], when="now")
    case.write([(CONTROL, 0, STATUS_OK)], **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)],
              when="slot", first=2, second=100)
    case.meta = {"slots": LINK_STOP_SLOTS, "recovery_slot": LINK_STOP_SLOT}
    return case


# weight page switch under saturated traffic (design review DR-2)
LOAD_SLOT = 100
OWN_SATURATED_SEED = 3201
WHOLE_PAGE_SLOTS = 20000
LOAD_WORDS = 4 * BURST_WORDS
SWITCH_SLOT = RUN_START_SLOT + 8600
SWITCH_WRITE_SLOT = 8200


def page_switch_case(name: str = "page_switch", load_words: int | None = LOAD_WORDS, switch_slot: int = SWITCH_SLOT,
                     write_slot: int = SWITCH_WRITE_SLOT, own_slots: int = 0) -> Case:
    """A fitter page-1 load over UDP under saturated traffic and a switch at a named event slot.

    The named slot leaves the load at least 270 ns per table write (the board took about 200 ns in
    the pin bench with its pipelined register block), so the CI case sends the first LOAD_WORDS fitter writes of the
    list within the 10,000 slots of top_saturated, and the full-suite case sends the whole fitter
    page in a saturated run of its own. The model's
    page 1 is the initial tables with the writes sent applied. The list is a layout-0 page, so the
    case is for the shipping image only; the upgrade image has its own (upgrade_page_case).
    """
    from krump import export, network, vectors
    from krump import model as m
    case = Case(name)
    load = [(address, value) for address, value in
            export.read_register_load(CASES_DIR / "unit" / "tables" / "load_page1.txt")
            if address < TABLE_WINDOW + CLASSIFIER_STRIDE][:load_words]
    # the EBR initial values, which the export check holds equal to the weight file
    fitter, classifier = network.load_default_weights()
    fitter, classifier = export.apply_register_load(fitter, classifier, load)
    records, original = saturated_records(case, own_slots)
    slots = len(records)
    params = m.ModelParams(PAGE_SWITCH_SLOT=switch_slot, weights=(fitter, classifier))
    trace, _ = m.both_images(records, params)
    case.files["expect_F.hex"] = ["F (68 bit) sent in slot i, shipping image, page 1 from event slot "
                                  f"{switch_slot}"] + [vectors.hex_field(v, 68) for v in trace.F]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [f"{IDLE_PAYLOAD:05x}"] * slots
    changed = [i for i, (a, b) in enumerate(zip(original, trace.F)) if a != b]
    case.meta = {"switch_slot": switch_slot, "writes": len(load), "frames_changed": len(changed),
                 "first_changed_output_slot": changed[0] if changed else None, "slots": slots}
    case.meta["bursts"] = send_page(case, load, [(PAGE_ACTIVE, 0, STATUS_OK)], switch_slot, write_slot)
    return case


def saturated_records(case: Case, own_slots: int = 0, upgrade: bool = False) -> tuple[np.ndarray, list]:
    """Records of top_saturated, or a saturated run of the case's own, and the model's F for them
    without any register change."""
    from krump import generator as gen
    from krump import model as m
    from krump import readout, vectors
    if own_slots:
        run = gen.generate(own_slots, "saturated", OWN_SATURATED_SEED)
        records = run.records
        case.files["links.hex"] = ["records of data slot i (18 bit), saturated, seed "
                                   f"{OWN_SATURATED_SEED}, l0r0 .. l7r2"] + [
            " ".join(vectors.hex_field(v, 18) for v in row.reshape(-1)) for row in records]
        shipping, upgraded = m.both_images(records, m.ModelParams())
        return records, list(upgraded.F if upgrade else shipping.F)
    records, _, original = readout.read_case(CASES_DIR / "top_saturated",
                                             "expect_F_upgrade.hex" if upgrade else "expect_F.hex")
    case.links["links.hex"] = "top_saturated/links.hex"
    return records.reshape(len(records), 8, 3), original


def send_page(case: Case, load: list, first_reads: list, switch_slot: int, write_slot: int) -> int:
    """Bursts of consecutive addresses, one request at a time, from LOAD_SLOT, then the switch to
    page 1 at the named event slot; returns the number of bursts."""
    runs = []
    for address, value in load:
        if runs and address == runs[-1][0] + 4 * len(runs[-1][1]) and len(runs[-1][1]) < BURST_WORDS:
            runs[-1][1].append(value)
        else:
            runs.append((address, [value]))
    case.read(first_reads, when="slot", first=1, second=LOAD_SLOT)
    for address, values in runs:
        case.burst(address, values, len(values), 0, **case.wait_replies())
    case.act("wait", 0, **case.wait_replies())
    case.write([(PAGE_SWITCH_SLOT, (1 << 16) | switch_slot, STATUS_OK)], when="slot", first=1, second=write_slot)
    case.read([(PAGE_ACTIVE, 0xF, STATUS_OK)], when="slot", first=1, second=switch_slot - RUN_START_SLOT + 200)
    return len(runs)


def page_switch_whole_case() -> Case:
    return page_switch_case("page_switch_whole", None, RUN_START_SLOT + 18300, 17800, WHOLE_PAGE_SLOTS)


# drifting clocks and PLL_RIGHT losing lock alone (the specification, sections 6.1 and 7.1)
DRIFT_ACCEPTS = list(range(300, 2900, 250))
DRIFT_READS = range(600, 3000, 500)
LINK_ERR_COUNT = 9
LINK_STATUS = 0x0080
LINK_RUNNING = 0x00030000            # locked and aligned, no errors, no lane down


def drift_case() -> Case:
    """Saturated traffic, events and register reads while the slot clock, the oscillator and RXC drift."""
    case = readout_case("drift", "top_saturated", DRIFT_ACCEPTS, 10000, end_reads=False)
    case.note = "run with +slot_drift_ppm, +osc_drift_ppm and +phy_drift_ppm"
    case.ping(1472, 3, when="slot", first=1, second=100)
    # every request waits for the reply before it, because a request that comes earlier is dropped,
    # and a reply can take 10 to 25 us while events are sent
    for slot in DRIFT_READS:
        case.act("wait", 0, **case.wait_replies())
        case.read([(ID, RESET_VALUES[ID], STATUS_OK), (SLOT_NOW, None, STATUS_OK), (PHASE_ERRORS, 0, STATUS_OK)]
                  + [(LINK_STATUS + 4 * link, LINK_RUNNING, STATUS_OK) for link in range(LINK_ERR_COUNT)],
                  when="slot", first=1, second=slot)
    from krump import readout
    _, result = readout_model("top_saturated", DRIFT_ACCEPTS, 10000)
    case.read([(READOUT_COUNTERS, result.accepts_seen, STATUS_OK),
               (READOUT_COUNTERS + 4, result.events_built, STATUS_OK),
               (READOUT_COUNTERS + 8, result.dropped_full, STATUS_OK),
               (READOUT_COUNTERS + 12, 0, STATUS_OK), (EVENTS_SENT, case.events, STATUS_OK),
               (LOSS_COUNT, 0, STATUS_OK)], when="events", first=case.events)
    return case


def pll_right_loss_case() -> Case:
    """PLL_RIGHT loses lock in mid-traffic: a loss event, a full recovery, registers answering throughout."""
    case = readout_case("pll_right_loss", "top_nominal", RESET_ACCEPTS, 10000, end_reads=False)
    case.note = "run with +loss_at=2000 +pll_loss_count=1"
    case.read([(LOSS_COUNT, 0, STATUS_OK), (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)],
              when="slot", first=1, second=RESET_SLOT - 100)
    # in HOLD or PLL, then in TRAIN: clk_sys registers answer, the slot-clocked ones answer 1 with 0
    for after in (50, 1000):
        case.read([(ID, RESET_VALUES[ID], STATUS_OK), (LOSS_COUNT, 1, STATUS_OK), (Z_CUT, 0, STATUS_ABSENT),
                   (PHASE_ERRORS, 0, STATUS_ABSENT)], when="slot", first=1, second=RESET_SLOT + after)
    case.read([(LOSS_COUNT, 1, STATUS_OK), (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK), (PHASE_ERRORS, 0, STATUS_OK)]
              + [(LINK_ERR_0 + 4 * link, 0, STATUS_OK) for link in range(LINK_ERR_COUNT)],
              when="slot", first=2, second=100)
    from krump import readout
    _, result = readout_model("top_nominal", RESET_ACCEPTS, 10000)
    run_two_events(case, result, RESET_SLOT)
    return case


# Full-length cases of the release suite. They are written into the build folder when the suite
# runs, because their timing and record files run to megabytes.
RELEASE_ACCEPTS = 1000
RELEASE_READOUT_SLOTS = 60000        # below the wrap of the 16-bit slot counter, as readout_sustained
RELEASE_READOUT_SEED = 3300
# The last accept leaves time to send 20 waiting events (3,500 slots), so that every accept is
# built and sent or dropped before the last read.
RELEASE_LAST_ACCEPT = RELEASE_READOUT_SLOTS - 5000
RELEASE_RATES_KHZ = (40, 60, 80, 100, 120, 140, 160)
RELEASE_SPACINGS = (1, 41, 176, 180)
RELEASE_ENGINE_SLOTS = 100000
RELEASE_ENGINE_TAIL = 64             # empty slots at the end, so every candidate is decided in the run
RELEASE_ENGINE_SEED = 3400


def poisson_at(seed: int, rate_hz: float, first: int, last: int) -> list:
    rng = np.random.default_rng(seed)
    probability = rate_hz * SLOT_NS * 1e-9
    return [int(i) for i in np.flatnonzero(rng.random(last - first) < probability) + first]


def release_readout_cases() -> list:
    """20 kHz Poisson runs until RELEASE_ACCEPTS accepts are reached, each run its own seed."""
    cases = []
    total = 0
    index = 0
    while total < RELEASE_ACCEPTS:
        accepts = poisson_at(RELEASE_READOUT_SEED + index, ACCEPT_RATE_HZ, 300, RELEASE_READOUT_SLOTS - 200)
        case = readout_case(f"release_readout_20k_{index:02d}", "top_empty", accepts, RELEASE_READOUT_SLOTS,
                            extend_empty=True)
        case.links.pop("expect_F_upgrade.hex")
        case.meta["seed"] = RELEASE_READOUT_SEED + index
        cases.append(case)
        total += len(accepts)
        index += 1
    return cases


def release_rate_case(name: str, accepts: list) -> Case:
    """Accepts faster than the Ethernet drain. Which accepts become events depends on the drain,
    which the model does not follow exactly, so every accept may give its event (number and flags
    free) or none, and every event that comes must be whole and in order."""
    from krump import readout
    case = readout_case(name, "top_empty", accepts, RELEASE_READOUT_SLOTS, extend_empty=True, end_reads=False)
    case.links.pop("expect_F_upgrade.hex")
    case.expected = [item for item in case.expected if item.stream != "event"]
    case.events = 0
    records, _, _ = readout.read_case(CASES_DIR / "top_empty")
    fields = list(fields_after_records("top_empty"))
    for i in range(len(fields), RELEASE_READOUT_SLOTS + 64):
        fields.append(0x100 | (((i + RUN_START_SLOT - 40) % 16) << 12))
    ring = readout.Ring(records, fields)
    config = readout.Config()
    for number, slot in enumerate(accepts):
        accept_slot = RUN_START_SLOT + slot + readout.ACCEPT_DELAY
        event = readout.Event(number=number, accept_slot=accept_slot,
                              event_slot=(accept_slot - readout.ACCEPT_DELAY - config.l_acc) & 0xFFFF,
                              window=config.window, overlap=False)
        case.event(readout.event_words(ring, event), optional=True,
                   free_words=(EVENT_NUMBER_WORD, EVENT_FLAGS_WORD))
    case.read([(READOUT_COUNTERS, len(accepts), STATUS_OK), (READOUT_COUNTERS + 4, None, STATUS_OK),
               (READOUT_COUNTERS + 8, None, STATUS_OK), (READOUT_COUNTERS + 12, 0, STATUS_OK)],
              when="slot", first=1, second=RELEASE_READOUT_SLOTS - 100)
    case.files["expect_accepts.txt"] = ["accepts the readout must take"] + [str(len(accepts))]
    case.meta = {"accepts": len(accepts), "bytes_per_event": 4 * (readout.HEADER_WORDS + readout.SLOT_WORDS * 10)}
    return case


def release_spacing_cases() -> list:
    """RELEASE_ACCEPTS accepts at fixed spacings, the shortest (one slot) first."""
    cases = []
    for spacing in RELEASE_SPACINGS:
        count = min(RELEASE_ACCEPTS, (RELEASE_LAST_ACCEPT - 300) // spacing)
        accepts = [300 + spacing * n for n in range(count)]
        cases.append(release_rate_case(f"release_spacing_{spacing}", accepts))
    return cases


def release_sweep_cases() -> list:
    return [release_rate_case(f"release_poisson_{rate}k", poisson_at(RELEASE_READOUT_SEED + rate, rate * 1000.0, 300,
                                                                      RELEASE_LAST_ACCEPT))
            for rate in RELEASE_RATES_KHZ]


def release_engine_case() -> Case:
    """Saturated occupancy over RELEASE_ENGINE_SLOTS slots: the model's selections, admissions and drops."""
    from krump import generator as gen
    from krump import model as m
    from krump import vectors
    case = Case("release_engines_100k")
    run = gen.generate(RELEASE_ENGINE_SLOTS, "saturated", RELEASE_ENGINE_SEED)
    records = np.array(run.records)
    records[-RELEASE_ENGINE_TAIL:] = 0
    trace, upgrade_f = vectors.model_both_images(records, m.ModelParams())
    slots = len(records)
    case.files["links.hex"] = [f"records of data slot i (18 bit), saturated, seed {RELEASE_ENGINE_SEED}, the last "
                               f"{RELEASE_ENGINE_TAIL} slots empty, l0r0 .. l7r2"] + [
        " ".join(vectors.hex_field(int(v), 18) for v in row.reshape(-1)) for row in records]
    case.files["expect_F.hex"] = ["F (68 bit) sent in slot i, shipping image"] + [
        vectors.hex_field(v, 68) for v in trace.F]
    case.files["expect_F_upgrade.hex"] = ["F (68 bit) sent in slot i, upgrade image (13 inputs)"] + [
        vectors.hex_field(v, 68) for v in upgrade_f]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [f"{IDLE_PAYLOAD:05x}"] * slots
    rows = []
    for quadrant in range(4):
        mine = [c for c in trace.candidates if c.quadrant == quadrant]
        busy, late, no_t0 = (int(v) for v in trace.drops[quadrant])
        rows.append(f"{len(mine)} {sum(c.status == m.ADMITTED for c in mine)} {busy} {late} {no_t0}")
    case.files["expect_counts.txt"] = ["per quadrant: selections admitted busy late no_t0, from the model"] + rows
    case.meta = {"slots": slots, "seed": RELEASE_ENGINE_SEED, "counts": rows}
    return case


def release_cases() -> list:
    return (release_readout_cases() + release_spacing_cases() + release_sweep_cases() + [release_engine_case()])


# threshold loads through APPLY_SLOT
THRESHOLD_NAMES = {FIND_THRESHOLD: "FIND_THRESHOLD", Z_CUT: "Z_CUT", S_CUT: "S_CUT", W_MULT: "W_MULT", L_ACC: "L_ACC"}
FIRST_SET = {FIND_THRESHOLD: 4, Z_CUT: 100, S_CUT: 150, W_MULT: 6, L_ACC: 20}
SECOND_SET = {FIND_THRESHOLD: 2, Z_CUT: 20, S_CUT: 60, W_MULT: 1, L_ACC: 12}
# Slots at which a threshold taken one slot early or late changes a frame or an event
# (tb/top/threshold_boundaries.py)
FIRST_APPLY = RUN_START_SLOT + 2590
SECOND_APPLY_REPLACED = RUN_START_SLOT + 6000
SECOND_APPLY = RUN_START_SLOT + 6376
THRESHOLD_ACCEPTS = list(range(2700, 5700, 250))


def threshold_accept_slots(first_apply: int = FIRST_APPLY, second_apply: int = SECOND_APPLY) -> list:
    """Local slots at which the case's accepts are presented: THRESHOLD_ACCEPTS, and at each load
    slot and the slot after it, where L_ACC changes."""
    from krump import readout
    spaced = [RUN_START_SLOT + i + readout.ACCEPT_DELAY for i in THRESHOLD_ACCEPTS]
    return sorted(spaced + [first_apply, first_apply + 1, second_apply, second_apply + 1])
THRESHOLD_TAIL = 400                 # empty slots after the records, so every candidate is counted


def thresholds_case(name: str = "thresholds", upgrade: bool = False) -> Case:
    """Two threshold loads, the second named twice, with accepts and the drop counters read after the records."""
    from krump import model as m
    from krump import readout, vectors
    case = Case(name)
    records, _, _ = readout.read_case(CASES_DIR / "top_saturated")
    records = np.concatenate([records, np.zeros((THRESHOLD_TAIL, records.shape[1]), dtype=records.dtype)])
    slots = len(records)
    loads = ((FIRST_APPLY, {THRESHOLD_NAMES[a]: v for a, v in FIRST_SET.items()}),
             (SECOND_APPLY, {THRESHOLD_NAMES[a]: v for a, v in SECOND_SET.items()}))
    params = m.ModelParams(loads=loads)
    trace, upgrade_f = vectors.model_both_images(records.reshape(slots, 8, 3), params)
    unchanged_trace, unchanged_upgrade = vectors.model_both_images(records.reshape(slots, 8, 3), m.ModelParams())
    unchanged = unchanged_upgrade if upgrade else list(unchanged_trace.F)
    case.links["links.hex"] = "top_saturated/links.hex"
    note = f"loads at local slots {FIRST_APPLY} and {SECOND_APPLY}"
    fields = upgrade_f if upgrade else list(trace.F)
    image = "upgrade" if upgrade else "shipping"
    case.files["expect_F_upgrade.hex" if upgrade else "expect_F.hex"] = [
        f"F (68 bit) sent in slot i, {image} image, {note}"] + [vectors.hex_field(v, 68) for v in fields]
    from krump.readout import ACCEPT_DELAY
    accept_slots = threshold_accept_slots()
    accepted = {t - RUN_START_SLOT - ACCEPT_DELAY for t in accept_slots}
    timing = [ACCEPT_PAYLOAD if i in accepted else IDLE_PAYLOAD for i in range(slots)]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), accepts as listed"] + [
        f"{v:05x}" for v in timing]

    # staged values, first load
    reset = [(a, reset_value(a, upgrade), STATUS_OK) for a in (FIND_THRESHOLD, Z_CUT, S_CUT, W_MULT, L_ACC, APPLY_SLOT)]
    case.read(reset, when="slot", first=1, second=50)
    case.event_destination(**case.wait_replies())
    case.write([(a, v, STATUS_OK) for a, v in FIRST_SET.items()], **case.wait_replies())
    case.read([(a, v, STATUS_OK) for a, v in FIRST_SET.items()], **case.wait_replies())
    case.write([(APPLY_SLOT, FIRST_APPLY, STATUS_OK)], **case.wait_replies())
    case.read([(APPLY_SLOT, FIRST_APPLY, STATUS_OK)], **case.wait_replies())

    # monitor limits written, restored
    case.write([(T_LOST, 200, STATUS_OK), (T_STABLE, 300, STATUS_OK)], **case.wait_replies())
    case.read([(T_LOST, 200, STATUS_OK), (T_STABLE, 300, STATUS_OK)], **case.wait_replies())
    case.write([(T_LOST, RESET_VALUES[T_LOST], STATUS_OK), (T_STABLE, RESET_VALUES[T_STABLE], STATUS_OK)],
               **case.wait_replies())

    # second set, named twice
    case.write([(a, v, STATUS_OK) for a, v in SECOND_SET.items()], when="slot", first=1, second=4500)
    case.write([(APPLY_SLOT, SECOND_APPLY_REPLACED, STATUS_OK)], **case.wait_replies())
    case.write([(APPLY_SLOT, SECOND_APPLY, STATUS_OK)], **case.wait_replies())
    case.read([(a, v, STATUS_OK) for a, v in SECOND_SET.items()] + [(APPLY_SLOT, SECOND_APPLY, STATUS_OK)],
              **case.wait_replies())

    # events, L_ACC per accept
    ring = readout.Ring(records, fields)
    result = readout.build(ring, readout.accepts_of(timing), readout.Config(), RUN_START_SLOT,
                           ring.last_slot() + readout.FIELD_DELAY - 10,
                           l_accs={t: params.taken("L_ACC", t) for t in accept_slots})
    for event in result.events:
        if event.status == readout.BUILT:
            case.event(event.words, optional=event.uncertain)

    # drop counters after the records
    drops = [[int(v) for v in row] for row in trace.drops]
    mirrors = [(DROPS + 4 * q, drops[q][0] | (drops[q][1] << 16), STATUS_OK) for q in range(4)]
    case.read(mirrors + [(DROPS_NO_T0 + 4 * q, drops[q][2], STATUS_OK) for q in range(4)],
              when="slot", first=1, second=slots - THRESHOLD_TAIL + 200)
    case.read([(DROP_BUSY + 4 * q, drops[q][0], STATUS_OK) for q in range(4)]
              + [(DROP_LATE + 4 * q, drops[q][1], STATUS_OK) for q in range(4)], **case.wait_replies())
    case.read([(DROP_BUSY + 4 * q, 0, STATUS_OK) for q in range(4)]
              + [(DROPS + 4 * q, drops[q][1] << 16, STATUS_OK) for q in range(4)], **case.wait_replies())
    case.read([(READOUT_COUNTERS, result.accepts_seen, STATUS_OK), (READOUT_COUNTERS + 4, result.events_built, STATUS_OK),
               (EVENTS_SENT, case.events, STATUS_OK)], **case.wait_replies())
    changed = [i for i, (a, b) in enumerate(zip(unchanged, fields)) if a != b]
    case.meta = {"slots": slots, "loads": [[slot, values] for slot, values in loads],
                 "replaced_apply_slot": SECOND_APPLY_REPLACED, "frames_changed": len(changed),
                 "first_changed_output_slot": changed[0] if changed else None,
                 "accepts": len(accept_slots), "events_built": result.events_built,
                 "drops_busy_late_no_t0": drops}
    return case


# Low-threshold bit of the upgrade image (the specification, sections 4.9 and 8.1)
LOW_NAMES = {Z_LOW: "Z_LOW", S_LOW: "S_LOW", LOW_PRESCALE: "LOW_PRESCALE"}
LOW_COUNTERS = (LOW_CONDITIONS, LOW_BITS, LOW_CONDITIONS_MIRROR, LOW_BITS_MIRROR)
LOW_SLOTS = 3000                     # records of top_saturated replayed by the low-threshold cases
LOW_TAIL = 300                       # empty slots after them, so the counters stand still when read
LOW_FIRST_SET = {LOW_PRESCALE: 3, Z_LOW: 24, S_LOW: 150}
LOW_SECOND_SET = {LOW_PRESCALE: 2, Z_LOW: 48, S_LOW: 128}
# The loads go to the first slots at or after these at which each register taken one slot early or
# late changes the low condition of the boundary slot (tb/top/threshold_boundaries.py)
LOW_FIRST_FROM = RUN_START_SLOT + 600
LOW_SECOND_FROM = RUN_START_SLOT + 2000
LOW_SECOND_WRITES = 100              # slots after the first load at which the second set is written
LOW_ACCEPTS = list(range(400, 2800, 300))
LOW_STOP_SET = {LOW_PRESCALE: 3, Z_LOW: 40, S_LOW: 140}
LOW_STOP_APPLY = RUN_START_SLOT + 400
LOW_STOP_FROM = 1500                 # earliest frame after which the slot clock stops
LOW_STOP_MARGIN = 6                  # event slots either side of the last one decided before the stop
FIRST_ACCESS_SET = {Z_LOW: 64, S_LOW: 100, LOW_PRESCALE: 5}
# The request reaches the register bus on a grid of five clk_sys cycles, and each padding byte
# moves that grid by two cycles. This lead and padding put its first entry in the first cycle after
# the clk125 reset in the run's seed.
FIRST_ACCESS_LEAD = 1776             # ns before the sync's slot edge at which the first access is sent
FIRST_ACCESS_PADDING = 4             # bytes after the IP packet of that request


def low_records() -> np.ndarray:
    """The first LOW_SLOTS slots of top_saturated and LOW_TAIL empty slots, (slots, 8, 3)."""
    from krump import readout
    records, _, _ = readout.read_case(CASES_DIR / "top_saturated")
    records = np.concatenate([records[:LOW_SLOTS], np.zeros((LOW_TAIL, records.shape[1]), dtype=records.dtype)])
    return records.reshape(len(records), 8, 3)


def low_loads(first_apply: int, second_apply: int) -> tuple:
    """Model loads of the low-threshold case."""
    return ((first_apply, {LOW_NAMES[a]: v for a, v in LOW_FIRST_SET.items()}),
            (second_apply, {LOW_NAMES[a]: v for a, v in LOW_SECOND_SET.items()}))


def low_apply_slots(records: np.ndarray) -> tuple[int, int]:
    """Load slots of the low-threshold case.

    Z_LOW and S_LOW are taken for event slot e at local slot e + 35, so a load in S reaches event
    slots from b + 1 on, with b = S - 35; LOW_PRESCALE reaches b and restarts the count there. The
    first set is stricter than the reset values, so a cut taken one slot late (b then has the new
    value) changes the condition of b when a candidate of b passes the old cuts and fails either
    new one. The second set is looser than the first, so a cut taken one slot early (b + 1 keeps
    the old value) changes b + 1 when a candidate of b + 1 passes the new cuts and fails either old
    one. LOW_PRESCALE taken a slot early moves the restart to b + 1, which changes the count when
    the condition of b holds (first load), and a slot late moves it to b - 1, which changes the
    count when that of b - 1 holds (second load).
    """
    from krump import model as m
    _, upgraded = m.both_images(records, m.ModelParams())
    results: dict[int, list] = {}
    for candidate in upgraded.candidates:
        if candidate.built:
            results.setdefault(candidate.event_slot, []).append((abs(candidate.z0), candidate.score))

    def low(e: int, z_low: int, s_low: int) -> bool:
        return any(z <= z_low and s >= s_low for z, s in results.get(e, []))

    reset = (RESET_VALUES[Z_LOW], RESET_VALUES[S_LOW])
    first = (LOW_FIRST_SET[Z_LOW], LOW_FIRST_SET[S_LOW])
    second = (LOW_SECOND_SET[Z_LOW], LOW_SECOND_SET[S_LOW])

    def boundary(apply_slot: int) -> int:
        return apply_slot - RUN_START_SLOT - m.THRESHOLD_TAKEN["Z_LOW"][0]

    def first_fits(apply_slot: int) -> bool:
        b = boundary(apply_slot)
        return low(b, *reset) and not low(b, first[0], reset[1]) and not low(b, reset[0], first[1])

    def second_fits(apply_slot: int) -> bool:
        b = boundary(apply_slot)
        return (low(b - 1, *first) and low(b + 1, *second) and not low(b + 1, first[0], second[1])
                and not low(b + 1, second[0], first[1]))

    last = RUN_START_SLOT + LOW_SLOTS - 100
    first_apply = next((s for s in range(LOW_FIRST_FROM, LOW_SECOND_FROM) if first_fits(s)), None)
    second_apply = next((s for s in range(LOW_SECOND_FROM, last) if second_fits(s)), None)
    if first_apply is None or second_apply is None:
        raise SystemExit("top_vectors: no load slot of the low-threshold case meets its boundary rule")
    return first_apply, second_apply


def low_bit(value: int) -> int:
    from krump import frames
    return (value >> frames.F_LOW_BIT) & 1


def upgrade_reads(case: Case, registers: dict, **when) -> int:
    """Read the upgrade registers with their expected values, None where free."""
    return case.read([(address, value, STATUS_OK) for address, value in registers.items()], **when)


def low_threshold_case() -> Case:
    """Saturated traffic, LOW_PRESCALE, Z_LOW and S_LOW changed by two loads, accepts and the counters."""
    from krump import geometry as g
    from krump import model as m
    from krump import readout, vectors
    case = Case("upgrade_low_threshold")
    records = low_records()
    slots = len(records)
    first_apply, second_apply = low_apply_slots(records)
    loads = low_loads(first_apply, second_apply)
    _, upgraded = m.both_images(records, m.ModelParams(loads=loads))
    fields = list(upgraded.F)
    case.files["links.hex"] = [f"records of data slot i (18 bit), the first {LOW_SLOTS} slots of top_saturated, "
                               "l0r0 .. l7r2"] + [
        " ".join(vectors.hex_field(v, 18) for v in row.reshape(-1)) for row in records[:LOW_SLOTS]]
    case.files["expect_F_upgrade.hex"] = [
        f"F (68 bit) sent in slot i, upgrade image, low-threshold loads at local slots {first_apply} and "
        f"{second_apply}"] + [vectors.hex_field(v, 68) for v in fields]
    accepted = set(LOW_ACCEPTS)
    timing = [ACCEPT_PAYLOAD if i in accepted else IDLE_PAYLOAD for i in range(slots)]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), accepts as listed"] + [
        f"{v:05x}" for v in timing]
    flagged = sum(low_bit(v) for v in fields[g.OUTPUT_DELAY:])
    if not 0 < flagged < slots - g.OUTPUT_DELAY:
        raise SystemExit(f"top_vectors: bit 3 set in {flagged} frames of the low-threshold case")

    # reset values, then the first set staged and named ahead
    reset = {a: reset_value(a, True) for a in (Z_LOW, S_LOW, LOW_PRESCALE, S_CUT, APPLY_SLOT)}
    upgrade_reads(case, reset, when="slot", first=1, second=50)
    case.event_destination(**case.wait_replies())
    case.write([(a, v, STATUS_OK) for a, v in LOW_FIRST_SET.items()], **case.wait_replies())
    upgrade_reads(case, LOW_FIRST_SET, **case.wait_replies())
    case.write([(APPLY_SLOT, first_apply, STATUS_OK)], **case.wait_replies())
    upgrade_reads(case, {APPLY_SLOT: first_apply}, **case.wait_replies())

    # second set, written once the first has been taken
    case.write([(a, v, STATUS_OK) for a, v in LOW_SECOND_SET.items()], when="slot", first=1,
               second=first_apply - RUN_START_SLOT + LOW_SECOND_WRITES)
    case.write([(APPLY_SLOT, second_apply, STATUS_OK)], **case.wait_replies())
    upgrade_reads(case, {**LOW_SECOND_SET, APPLY_SLOT: second_apply}, **case.wait_replies())

    # events carry bit 3
    ring = readout.Ring(records.reshape(slots, -1), fields)
    result = readout.build(ring, readout.accepts_of(timing), readout.Config(), RUN_START_SLOT,
                           ring.last_slot() + readout.FIELD_DELAY - 10)
    built = [event for event in result.events if event.status == readout.BUILT]
    for event in built:
        case.event(event.words, optional=event.uncertain)
    with_bit = sum(any(low_bit(ring.field((event.event_slot + k) & 0xFFFF))
                       for k in range(-event.before, event.after + 1)) for event in built)
    if not with_bit:
        raise SystemExit("top_vectors: no event of the low-threshold case carries bit 3")

    case.read([(READOUT_COUNTERS, result.accepts_seen, STATUS_OK),
               (READOUT_COUNTERS + 4, result.events_built, STATUS_OK),
               (EVENTS_SENT, case.events, STATUS_OK)], when="events", first=case.events)

    # counters once the records have ended, in clk125 and in the mirrors
    conditions = int(upgraded.low_conditions[-1])
    bits = int(upgraded.low_bits[-1])
    upgrade_reads(case, {LOW_CONDITIONS: conditions, LOW_BITS: bits, LOW_CONDITIONS_MIRROR: conditions,
                         LOW_BITS_MIRROR: bits}, when="slot", first=1, second=LOW_SLOTS + 200)
    case.meta = {"slots": slots, "loads": [[slot, values] for slot, values in loads],
                 "frames_with_bit_3": flagged, "low_conditions": conditions, "low_bits": bits,
                 "accepts": len(LOW_ACCEPTS), "events_built": result.events_built,
                 "events_with_bit_3": with_bit}
    return case


def low_clock_stop_case() -> Case:
    """A slot-clock stop in the middle of a prescale count: the next run counts from its start."""
    from krump import frames
    from krump import geometry as g
    from krump import model as m
    from krump import vectors
    case = Case("upgrade_low_clock_stop")
    records = low_records()
    slots = len(records)
    load = ((LOW_STOP_APPLY, {LOW_NAMES[a]: v for a, v in LOW_STOP_SET.items()}),)
    _, first_run = m.both_images(records, m.ModelParams(loads=load))
    kept = {LOW_NAMES[a]: v for a, v in LOW_STOP_SET.items()}
    _, second_run = m.both_images(records, m.ModelParams(**kept))

    # the stop, where the count stands above 0 for every event slot that may be the last decided
    decided = g.CUT_DELAY + 1
    stop = next((i for i in range(LOW_STOP_FROM, LOW_SLOTS - 100)
                 if all(first_run.low_count[i - decided - LOW_STOP_MARGIN:i - decided + LOW_STOP_MARGIN + 1])),
                None)
    if stop is None:
        raise SystemExit("top_vectors: no stop slot of the low clock-stop case with a count above 0")
    count = int(first_run.low_count[stop - decided])

    # the second run as it would be if the stop had kept the count, a file the run must fail on
    carried = m.Prescale(count=count, previous=LOW_STOP_SET[LOW_PRESCALE])
    kept_bits = [carried.update(bool(low), LOW_STOP_SET[LOW_PRESCALE]) for low in second_run.low]
    kept_fields = [(v & ~(1 << frames.F_LOW_BIT)) | (kept_bits[i - g.OUTPUT_DELAY] << frames.F_LOW_BIT)
                   if i >= g.OUTPUT_DELAY else v for i, v in enumerate(second_run.F)]
    moved = sum(a != b for a, b in zip(kept_fields, second_run.F))
    if not moved:
        raise SystemExit("top_vectors: a kept count would not change the second run of the low clock-stop case")

    case.links["links.hex"] = "top_pins/upgrade_low_threshold/links.hex"
    case.files["expect_F_upgrade_first.hex"] = [
        f"F (68 bit) sent in slot i of the first run, upgrade image, load at local slot {LOW_STOP_APPLY}"] + [
        vectors.hex_field(v, 68) for v in first_run.F]
    case.files["expect_F_upgrade.hex"] = [
        "F (68 bit) sent in slot i of the run after the stop, upgrade image, the loaded values from its "
        "first slot"] + [vectors.hex_field(v, 68) for v in second_run.F]
    case.files["expect_F_upgrade_kept.hex"] = [
        f"F (68 bit) sent in slot i of the run after the stop if the count {count} of the first run were "
        "kept, upgrade image; a planted expectation"] + [vectors.hex_field(v, 68) for v in kept_fields]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [
        f"{IDLE_PAYLOAD:05x}"] * slots
    case.note = f"run with +loss_at={stop} +loss_count=1 +expect_first=expect_F_upgrade_first.hex"

    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    case.write([(a, v, STATUS_OK) for a, v in LOW_STOP_SET.items()], **case.wait_replies())
    case.write([(APPLY_SLOT, LOW_STOP_APPLY, STATUS_OK)], **case.wait_replies())
    upgrade_reads(case, {**LOW_STOP_SET, APPLY_SLOT: LOW_STOP_APPLY}, **case.wait_replies())

    # the clk125 reset of the recovery keeps the values and clears the counters
    upgrade_reads(case, {**LOW_STOP_SET, LOSS_COUNT: 1}, when="slot", first=2, second=50)
    conditions = int(second_run.low_conditions[-1])
    bits = int(second_run.low_bits[-1])
    upgrade_reads(case, {LOW_CONDITIONS: conditions, LOW_BITS: bits, LOW_CONDITIONS_MIRROR: conditions,
                         LOW_BITS_MIRROR: bits}, when="slot", first=2, second=LOW_SLOTS + 200)
    case.meta = {"slots": slots, "loss_at": stop, "count_at_stop": count, "load": [LOW_STOP_APPLY, kept],
                 "frames_moved_if_count_kept": moved, "low_conditions": conditions, "low_bits": bits,
                 "frames_with_bit_3": [sum(low_bit(v) for v in run.F) for run in (first_run, second_run)]}
    return case


def first_access_case() -> Case:
    """CONTROL bit 0 in mid-traffic on the upgrade image; an access in the first clk_sys cycle after
    the clk125 reset reads the low-threshold registers and counters.

    The reset ends when the board takes the sync, so the read is sent FIRST_ACCESS_LEAD ns before
    the slot edge at which the timing source sends it, held back by +sync_delay_slots. The lead is
    the request's way from the PHY to the register bus less the sync's way to the sequencer, as
    measured in the pin bench, and the bench checks with +first_access_cycles that the access came
    in the first cycle after the reset.
    """
    case = readout_case("upgrade_first_access", "top_nominal", RESET_ACCEPTS, 10000, end_reads=False,
                        expect="expect_F_upgrade.hex")
    case.links.pop("expect_F.hex")
    case.write([(a, v, STATUS_OK) for a, v in FIRST_ACCESS_SET.items()], **case.wait_replies())
    upgrade_reads(case, FIRST_ACCESS_SET, **case.wait_replies())
    case.act("recovery", 0, when="slot", first=1, second=RESET_SLOT)
    case.write([(CONTROL, 1, STATUS_OK)], when="now")
    case.write([(CONTROL, 0, STATUS_OK)], **case.wait_replies())
    case.read([(a, 0, STATUS_ABSENT) for a in (Z_LOW, S_LOW, LOW_PRESCALE, LOW_CONDITIONS, LOW_BITS)],
              when="gap", first=1000)

    # staged values kept, counters cleared and not yet counting before the run state; a clk125
    # register reached before its unit has left the reset may still answer "clock absent"
    expected = {**FIRST_ACCESS_SET, **dict.fromkeys(LOW_COUNTERS, 0)}
    sequence = upgrade_reads(case, expected, padding=FIRST_ACCESS_PADDING, when="sync_ahead", first=2,
                             second=FIRST_ACCESS_LEAD)
    slot_registers = [a for a in expected if a >= FIND_THRESHOLD]
    for absent in range(1, len(slot_registers) + 1):
        entries = [(a, 0, STATUS_ABSENT) if a in slot_registers[:absent] else (a, v, STATUS_OK)
                   for a, v in expected.items()]
        reply = list(struct.pack(">HBB", sequence, len(entries), OP_READ | 0x80))
        for address, value, status in entries:
            reply += list(struct.pack(">III", address, value, status))
        case.alternative(expect_udp(HOST_PORT, REGISTER_PORT, reply))
    upgrade_reads(case, expected, **case.wait_replies())
    upgrade_reads(case, {**FIRST_ACCESS_SET, **dict.fromkeys(LOW_COUNTERS)},
                  when="slot", first=2, second=100)
    _, result = readout_model("top_nominal", RESET_ACCEPTS, 10000, expect="expect_F_upgrade.hex")
    run_two_events(case, result, RESET_SLOT)
    return case


# Whole weight pages of the upgrade image: layout 1, fitter and classifier (design review DR-16)
UPGRADE_PAGE_FILE = "unit/tables_upgrade/load_page1.txt"   # weight set B of the table bench
UPGRADE_PAGE_SLOTS = 32000
UPGRADE_PAGE_SWITCH = RUN_START_SLOT + 30000
UPGRADE_PAGE_WRITE_SLOT = 29600
UPGRADE_PAGE_CI_SLOTS = 7000
UPGRADE_PAGE_CI_SWITCH = RUN_START_SLOT + 5400
UPGRADE_PAGE_CI_WRITE_SLOT = 5000


def weight_block_write(address: int, data: int) -> bool:
    """True for a table-window write to a weight block rather than an activation table."""
    from krump import export
    network_index, _, table, _ = export.check_window_write(address, data)
    blocks = export.FIT_BLOCK_NAMES if network_index == export.NETWORK_FITTER else export.CLS_BLOCK_NAMES
    return table < len(blocks)


def load_both_images(path: pathlib.Path) -> tuple[str, list]:
    """Hand a page file to the model's loader, first as the shipping image answers VERSION, then
    as the upgrade image does. The first must be refused before any write; returns the refusal
    and the writes made for the upgrade image."""
    from krump import export
    written = []
    try:
        export.load_page(export.VERSION_SHIPPING, path, lambda address, data: written.append(address))
    except export.PageRefused as error:
        refusal = str(error).split(": ", 1)[-1]
    else:
        raise SystemExit(f"top_vectors: the loader took {path.name} for the shipping image")
    if written:
        raise SystemExit("top_vectors: the loader wrote before it refused the page")
    load = []
    export.load_page(export.VERSION_UPGRADE, path, lambda address, data: load.append((address, data)))
    return refusal, load


def upgrade_page_case(name: str, weights_only: bool, repeated_slots: int, switch_slot: int, write_slot: int) -> Case:
    """A page-1 load of the upgrade image in layout 1 over UDP under saturated traffic, switched at
    a named event slot.

    The page is weight set B of the engine table bench, which differs from the EBR initial values
    in every weight and activation entry. The host reads VERSION first, and the model's loader
    takes the page only from the image whose VERSION names layout 1; the shipping image's VERSION
    makes it refuse the page before any write. The CI case loads the weight blocks of both
    networks in top_saturated, the full-suite case every table in the records of
    page_switch_whole sent again after they end, because the load takes longer than they last.
    """
    from krump import export, readout, vectors
    from krump import model as m
    case = Case(name)
    refusal, load = load_both_images(CASES_DIR / UPGRADE_PAGE_FILE)
    if weights_only:
        load = [(a, d) for a, d in load if weight_block_write(a, d)]
    fitter, classifier = export.apply_register_load(*export.read_upgrade_mem_weights(), load)
    if repeated_slots:
        # the whole-page case's records, sent again from the first once they end (+links_repeat=1)
        base, _, _ = readout.read_case(OWN_CASES / "page_switch_whole")
        records = np.resize(base, (repeated_slots, base.shape[1])).reshape(repeated_slots, 8, 3)
        case.links["links.hex"] = "top_pins/page_switch_whole/links.hex"
        original = list(m.both_images(records, m.ModelParams())[1].F)
    else:
        records, original = saturated_records(case, upgrade=True)
    slots = len(records)
    _, upgraded = m.both_images(records, m.ModelParams(PAGE_SWITCH_SLOT=switch_slot,
                                                       upgrade_weights=(fitter, classifier)))
    case.files["expect_F_upgrade.hex"] = ["F (68 bit) sent in slot i, upgrade image, page 1 (weight set B) "
                                          f"from event slot {switch_slot}"] + [
        vectors.hex_field(v, 68) for v in upgraded.F]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [
        f"{IDLE_PAYLOAD:05x}"] * slots
    changed = [i for i, (a, b) in enumerate(zip(original, upgraded.F)) if a != b]
    checked = UPGRADE_PAGE_CI_SLOTS if weights_only else slots
    if not changed or changed[0] >= checked:
        raise SystemExit(f"top_vectors: the page switch of {name} changes no checked frame")
    case.meta = {"page_file": UPGRADE_PAGE_FILE, "switch_slot": switch_slot, "writes": len(load),
                 "frames_changed": len(changed), "first_changed_output_slot": changed[0], "slots": checked,
                 "version_read": f"{export.VERSION_UPGRADE:#010x}",
                 "shipping_version_refused": f"{export.VERSION_SHIPPING:#010x}: {refusal}"}
    case.meta["bursts"] = send_page(case, load, [(VERSION, export.VERSION_UPGRADE, STATUS_OK),
                                                 (PAGE_ACTIVE, 0, STATUS_OK)], switch_slot, write_slot)
    return case


def upgrade_page_switch_case() -> Case:
    return upgrade_page_case("upgrade_page_switch", True, 0, UPGRADE_PAGE_CI_SWITCH, UPGRADE_PAGE_CI_WRITE_SLOT)


def upgrade_page_whole_case() -> Case:
    return upgrade_page_case("upgrade_page_whole", False, UPGRADE_PAGE_SLOTS, UPGRADE_PAGE_SWITCH,
                             UPGRADE_PAGE_WRITE_SLOT)


# IP and MAC address changes
NEW_IP = bytes([192, 168, 1, 77])
NEW_MAC = bytes.fromhex("02004B524D77")


def address_change_case() -> Case:
    """IP_ADDRESS and then MAC_HIGH and MAC_LOW written: the write's reply and every later frame use the new address."""
    case = Case("address_change")
    quiet_timing(case)
    start = {"when": "slot", "first": 1, "second": 100}
    case.read([(IP_ADDRESS, RESET_VALUES[IP_ADDRESS], STATUS_OK), (MAC_HIGH, RESET_VALUES[MAC_HIGH], STATUS_OK),
               (MAC_LOW, RESET_VALUES[MAC_LOW], STATUS_OK)], **start)
    # write to the old IP, reply from the new
    case.write([(IP_ADDRESS, int.from_bytes(NEW_IP, "big"), STATUS_OK)], reply_board=(BOARD_MAC, NEW_IP),
               **case.wait_replies())
    case.board_ip = NEW_IP
    # old IP address ignored
    case.arp_request(BOARD_IP, **case.wait_replies())
    case.send(ethernet(BOARD_MAC, HOST_MAC, ETHERTYPE_IP,
                       ipv4(HOST_IP, BOARD_IP, 1, icmp_echo(8, 0x1234, 78, bytes(32)), 78)), when="gap", first=200)
    case.good_frame()
    case.counters[RX_OTHER] += 1
    case.arp_request(**case.wait_replies())
    case.ping(56, 4, **case.wait_replies())
    case.read([(IP_ADDRESS, int.from_bytes(NEW_IP, "big"), STATUS_OK)], **case.wait_replies())

    # both MAC words, reply from the new MAC
    new_high = int.from_bytes(NEW_MAC[:2], "big")
    new_low = int.from_bytes(NEW_MAC[2:], "big")
    case.write([(MAC_HIGH, new_high, STATUS_OK), (MAC_LOW, new_low, STATUS_OK)], reply_board=(NEW_MAC, NEW_IP),
               **case.wait_replies())
    case.board_mac = NEW_MAC
    # old MAC address ignored
    old = ethernet(BOARD_MAC, HOST_MAC, ETHERTYPE_IP,
                   ipv4(HOST_IP, NEW_IP, 17, udp(HOST_IP, NEW_IP, HOST_PORT, REGISTER_PORT,
                                                 struct.pack(">HBBII", 0x7002, 1, OP_READ, ID, 0))))
    case.send(old, **case.wait_replies())
    case.counters[RX_OTHER] += 1
    case.arp_request(when="gap", first=200)
    case.ping(1472, 5, **case.wait_replies())
    case.read([(MAC_HIGH, new_high, STATUS_OK), (MAC_LOW, new_low, STATUS_OK)], **case.wait_replies())
    counter_reads(case, **case.wait_replies())
    return case


def netlist_smoke_case() -> Case:
    """Nominal traffic and one read of a clk_sys and a clk125 register, short enough for a netlist."""
    case = Case("netlist_smoke")
    quiet_timing(case)
    case.note = "run on a synthesised netlist, whose PHY reset lasts 10 ms"
    # 20 us after the receive side leaves reset: a frame 0.1 us after it is taken with a bad FCS
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)],
              when="reset_end", first=RESET_CLK_RX, second=20000)
    return case


# Release 1.2: event destination, request queue, sequence rule, HOLD order and rate counters
# (the specification, sections 7.2, 8.1, 8.2 and 8.5)
CLIENT_B = Client(bytes.fromhex("020000000002"), bytes([192, 168, 1, 2]), 50001)
OTHER_CLIENTS = [CLIENT_B] + [Client(bytes([2, 0, 0, 0, 0, n]), bytes([192, 168, 1, n]), 50000 + n - 1)
                              for n in (3, 4, 5)]
RATE_ENTRIES = [RUN_SLOTS, BITS, BITS + 4, BITS + 8] + [ADMITTED + 4 * q for q in range(4)]
# RUN_SLOTS and BITS_k count a frame at the end of phase 4 of local slot e + 36 (specification
# 8.5), frame i (event slot i - 40 in model numbering) in model slot i - 4, so the first frame
# counted is frame 4. ADMITTED_q counts at the same edge of slot f + 10, so a copy with
# RUN_SLOTS = R holds the admissions of model slots before R.
RATE_FIRST_FRAME = 4
RATE_ADMIT_OFFSET = 0
RATE_WRONG_SHIFT = 40                # the planted expectation counts the frames 40 slots later
EVENT_DESTINATION_SET = 1


def rates_file(records: np.ndarray, first_frame: int = RATE_FIRST_FRAME) -> list:
    """The model's admissions of a case's records for the rate check of the tester."""
    from krump import geometry as g
    from krump import model as m
    trace = m.TriggerModel(m.ModelParams()).find(records)
    lines = ["rate model: first frame counted by RUN_SLOTS, model slot of the last admission counted "
             "against RUN_SLOTS, admissions (quadrant, model slot)", f"first_frame {first_frame}",
             f"admit_offset {RATE_ADMIT_OFFSET}"]
    lines += [f"admission {c.quadrant} {c.find_slot + g.ADMIT_DELAY}" for c in trace.candidates
              if c.status == m.ADMITTED]
    return lines


def rate_read(case: Case, clears: int, client: Client = HOST, **when) -> int:
    """RUN_SLOTS, BITS_0..2, ADMITTED_0..3 and COUNTER_CLEARS in one request, checked by the tester."""
    entries = [(address, None, STATUS_OK) for address in RATE_ENTRIES] + [(COUNTER_CLEARS, clears, STATUS_OK)]
    return case.read(entries, client=client, rates=True, **when)


def records_of(source: str) -> np.ndarray:
    from krump import readout
    records, _, _ = readout.read_case(CASES_DIR / source)
    return records.reshape(len(records), 8, 3)


def dr23_case() -> Case:
    """A forced recovery between rate reads (design review DR-23)."""
    case = Case("dr23_rates")
    quiet_timing(case, "top_saturated")
    case.note = "rate reads checked by the tester against rates.txt; rates_wrong.txt is a planted expectation"
    rates = rates_file(records_of("top_saturated"))
    case.files["rates.txt"] = rates
    case.files["rates_wrong.txt"] = [rates[0] + "; planted: the frames 40 slots later",
                                     f"first_frame {RATE_FIRST_FRAME + RATE_WRONG_SHIFT}"] + rates[2:]
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    rate_read(case, 1, when="slot", first=1, second=DR23_READS[0])
    rate_read(case, 1, when="slot", first=1, second=DR23_READS[1])
    case.act("recovery", 0, when="slot", first=1, second=DR23_RECOVERY)
    case.write([(CONTROL, 1, STATUS_OK)], when="now")
    case.write([(CONTROL, 0, STATUS_OK)], **case.wait_replies())
    rate_read(case, 2, when="slot", first=2, second=DR23_READS[0])
    rate_read(case, 2, when="slot", first=2, second=DR23_READS[2])
    case.meta = {"slots": DR23_SLOTS, "reads": list(DR23_READS), "recovery_slot": DR23_RECOVERY,
                 "admissions": len(rates) - 3}
    return case


DR23_SLOTS = 3000
DR23_READS = (1000, 2200, 2800)
DR23_RECOVERY = 2400


def dr19_case(name: str = "dr19_two_clients", expect: str = "expect_F.hex") -> Case:
    """Two clients: the DAQ client takes the events with EVENT_DESTINATION, the other polls the rate
    counters every 2,000 slots (design review DR-19)."""
    from krump import readout
    accepts = [s for s in range(300, 9800, DR19_ACCEPT_SLOTS) if abs(s - DR19_WRITE_SLOT) > DR19_QUIET]
    case = Case(name)
    timing, result = readout_model("top_nominal", accepts, 10000, expect=expect)
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), an accept every "
                                f"{DR19_ACCEPT_SLOTS} slots"] + [f"{v:05x}" for v in timing]
    for name_ in ("links.hex", expect):
        case.links[name_] = f"top_nominal/{name_}"
    case.files["rates.txt"] = rates_file(records_of("top_nominal"))
    built = [e for e in result.events if e.status == readout.BUILT]
    before = [e for e in built if e.accept_slot - RUN_START_SLOT - readout.ACCEPT_DELAY < DR19_WRITE_SLOT]
    after = built[len(before):]

    # both clients start; the poller reads rates from slot 100 on
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=CLIENT_B, when="slot", first=1, second=50)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], **case.wait_replies())
    for event in before:
        case.event(event.words)
    polls = list(range(100, 9800, DR19_POLL_SLOTS))
    for slot in [s for s in polls if s < DR19_WRITE_SLOT]:
        rate_read(case, 1, client=CLIENT_B, when="slot", first=1, second=slot)
    case.read([(EVENTS_NOWHERE, len(before), STATUS_OK), (EVENT_DESTINATION, 0, STATUS_OK)], client=CLIENT_B,
              when="slot", first=1, second=DR19_WRITE_SLOT - 100)

    # the DAQ client takes the stream; polls go on without moving it
    case.event_destination(when="slot", first=1, second=DR19_WRITE_SLOT)
    for event in after:
        case.event(event.words, optional=event.uncertain)
    for slot in [s for s in polls if s > DR19_WRITE_SLOT]:
        rate_read(case, 1, client=CLIENT_B, when="slot", first=1, second=slot)
    mac = int.from_bytes(HOST_MAC, "big")
    uncertain = any(event.uncertain for event in after)
    case.read([(EVENTS_NOWHERE, len(before), STATUS_OK), (EVENTS_SENT, None if uncertain else case.events, STATUS_OK),
               (EVENT_DESTINATION, (HOST_PORT << 16) | EVENT_DESTINATION_SET, STATUS_OK),
               (EVENT_DESTINATION_IP, int.from_bytes(HOST_IP, "big"), STATUS_OK),
               (EVENT_DESTINATION_MAC_HIGH, mac >> 32, STATUS_OK),
               (EVENT_DESTINATION_MAC_LOW, mac & 0xFFFFFFFF, STATUS_OK)], client=CLIENT_B,
              when="events", first=case.events)
    case.events_nowhere = len(before)
    case.meta = {"accepts": len(accepts), "events_nowhere": len(before), "events_to_daq": len(after),
                 "destination_write_slot": DR19_WRITE_SLOT, "polls": polls}
    return case


DR19_WRITE_SLOT = 3000
DR19_ACCEPT_SLOTS = 1250             # one accept every 50 us, 20 kHz
DR19_QUIET = 400                     # no accept this close to the destination write
DR19_POLL_SLOTS = 2000


def constant_reads(count: int, addresses: list, upgrade: bool = False) -> list:
    return [(addresses[n % len(addresses)], reset_value(addresses[n % len(addresses)], upgrade), STATUS_OK)
            for n in range(count)]


SYS_CONSTANTS = [ID, MAC_HIGH, MAC_LOW, IP_ADDRESS, T_LOST, T_STABLE, T_TRAIN]
SLOT_CONSTANTS = [FIND_THRESHOLD, Z_CUT, S_CUT, W_MULT, L_ACC, READOUT_WINDOW, APPLY_SLOT]
MAX_READ = 120


def dr20_case(name: str = "dr20_arp_echo", expect: str = "expect_F.hex") -> Case:
    """Three 120-entry reads back to back, then a 1,472-byte ping and an ARP request, while events
    stream at 20 kHz (design review DR-20)."""
    upgrade = expect != "expect_F.hex"
    case = readout_case(name, "top_nominal", poisson_slots(3104, 300, 9800), 10000, end_reads=False, expect=expect)
    case.links.pop("expect_F_upgrade.hex" if not upgrade else "expect_F.hex")
    case.icmp_streams = True
    # each read waits for the ones ahead of it, so their delays are bounded by three reads in turn
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), measure="queued", when="slot", first=1, second=DR20_SLOT)
    case.read(constant_reads(MAX_READ, SLOT_CONSTANTS, upgrade), measure="queued", when="gap", first=0)
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), measure="queued", when="gap", first=0)
    case.ping(1472, 11, measure="echo", when="gap", first=0)
    case.arp_request(measure="arp", when="gap", first=0)
    case.read([(RX_OVERFLOW, 0, STATUS_OK), (QUEUE_FULL, 0, STATUS_OK), (ARP_ICMP, 1 | (1 << 16), STATUS_OK)],
              when="slot", first=1, second=DR20_SLOT + 3000)
    return case


DR20_SLOT = 4000


def dr21_sources_case() -> Case:
    """Repeats, seq 0, refusals and a fifth source (design review DR-21), and a clear-on-read
    counter read twice, over saturated records with an empty tail."""
    from krump import model as m
    from krump import vectors
    case = Case("dr21_sources")
    records = low_records()
    shipping, upgraded = m.both_images(records, m.ModelParams())
    case.links["links.hex"] = "top_pins/upgrade_low_threshold/links.hex"
    case.files["expect_F.hex"] = ["F (68 bit) sent in slot i, shipping image"] + [
        vectors.hex_field(v, 68) for v in shipping.F]
    case.files["expect_F_upgrade.hex"] = ["F (68 bit) sent in slot i, upgrade image"] + [
        vectors.hex_field(v, 68) for v in upgraded.F]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [
        f"{IDLE_PAYLOAD:05x}"] * len(records)
    c, d, e = OTHER_CLIENTS[1:]

    # a repeat of an older request is refused and not executed
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    older = case.write([(T_TRAIN, 50001, STATUS_OK)], **case.wait_replies())
    case.write([(T_TRAIN, 50002, STATUS_OK)], **case.wait_replies())
    case.write([(T_TRAIN, 50001, STATUS_OK)], seq=older, **case.wait_replies())
    case.read([(T_TRAIN, 50002, STATUS_OK)], **case.wait_replies())

    # seq 0 restarts the source; the old count is refused, the new one executed
    old_count = case.next_seq[HOST]
    case.restart()
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], **case.wait_replies())
    case.read([(T_TRAIN, 50002, STATUS_OK)], seq=old_count, **case.wait_replies())
    newest = case.write([(T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK)], **case.wait_replies())

    # once another source has executed, a repeat of the newest is answered with status 4
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=CLIENT_B, **case.wait_replies())
    case.write([(T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK)], seq=newest, **case.wait_replies())

    # A fifth source takes the entry of the one executed longest ago, here CLIENT_B. Its next
    # request is refused with 0 expected, and it starts again with seq 0.
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=c, **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=d, **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=e, **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=CLIENT_B, **case.wait_replies())
    case.restart(CLIENT_B)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=CLIENT_B, **case.wait_replies())
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], client=c, **case.wait_replies())
    eviction = case.outcome

    # DROP_BUSY once the records have ended: the repeat gets the stored reply with the counts, and
    # the read after it finds them cleared
    drops = [int(shipping.drops[q][0]) for q in range(4)]
    busy = [(DROP_BUSY + 4 * q, drops[q], STATUS_OK) for q in range(4)]
    first = case.read(busy, when="slot", first=1, second=LOW_SLOTS + 200)
    line = len(case.expected) + 1
    case.read(busy, seq=first, **case.wait_replies())
    case.expected[-1].tags.append(f"equal:{line}")
    case.read([(DROP_BUSY + 4 * q, 0, STATUS_OK) for q in range(4)], **case.wait_replies())
    counter_reads(case, **case.wait_replies())
    case.meta = {"slots": len(records), "drop_busy": drops,
                 "requests_refused": case.protocol.counters["REQUESTS_REFUSED"],
                 "evicted_client_answer": [eviction.action, eviction.status, eviction.expected]}
    return case


def dr22_clock_stop_case(name: str, offsets: list, measure: str = "dr22") -> Case:
    """A slot-clocked read sent at each of the offsets from a slot-clock stop, one stop per run, and
    a STATUS read right behind it (design review DR-22)."""
    case = Case(name)
    quiet_timing(case)
    case.note = (f"run with +loss_at={DR22_LOSS_AT} +loss_count={len(offsets)} +loss_ps={DR22_LOSS_PS}; "
                 "offsets in ns from the first missing slot-clock edge")
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    for run, offset in enumerate(offsets, start=1):
        case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], measure=measure, when="stop_edge", first=run,
                  second=offset)
        reply = list(case.expected[-1].data)
        reply[42 + 4 + 4:42 + 4 + 12] = list(struct.pack(">II", 0, STATUS_ABSENT))
        case.alternative(reply)
        case.read([(STATUS, None, STATUS_OK), (LOSS_COUNT, None, STATUS_OK)], measure=f"{measure}_behind",
                  when="gap", first=0)
    case.read([(LOSS_COUNT, len(offsets), STATUS_OK), (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], when="slot",
              first=len(offsets) + 1, second=100)
    case.meta = {"offsets_ns": list(offsets), "loss_at": DR22_LOSS_AT, "loss_ps": DR22_LOSS_PS,
                 "slots": DR22_SLOTS}
    return case


DR22_LOSS_AT = 200
DR22_LOSS_PS = 6000000
DR22_SLOTS = 300
# HOLD is entered about 60 ns after the first missing slot-clock edge (a level held for 4 clk_sys
# cycles), and a 1-entry read reaches the bus about 1.33 us after its first byte, so reads sent
# 1,335 to 1,270 ns before the missing edge land 0 to 8 cycles before HOLD; the sweeps go wider.
DR22_STEP_NS = 8
DR22_FIRST_NS = -1328                # send time of the first offset against the first missing edge
DR22_CI_OFFSETS = 12
DR22_FULL_FIRST_NS = -1400
DR22_FULL_OFFSETS = 24
DR22_RESIDUAL_FIRST_NS = -1312
DR22_RESIDUAL_OFFSETS = 3


def dr22_offsets(count: int, first: int = DR22_FIRST_NS) -> list:
    return [first + DR22_STEP_NS * n for n in range(count)]


def dr22_outage_case(name: str, outage_us: int) -> Case:
    """A STATUS read and an ARP request every 10 us through a slot-clock outage."""
    case = Case(name)
    quiet_timing(case)
    case.icmp_streams = True
    case.note = f"run with +loss_at={DR22_LOSS_AT} +loss_count=1 +loss_ps={outage_us * 1000000}"
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], when="slot", first=1, second=50)
    for step in range(outage_us // DR22_OUTAGE_STEP_US):
        case.read([(STATUS, None, STATUS_OK)], measure="sys", when="stopped", first=1,
                  second=2000 + 1000 * DR22_OUTAGE_STEP_US * step)
        case.arp_request(measure="arp", when="gap", first=0)
    case.read([(LOSS_COUNT, 1, STATUS_OK), (Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], when="slot", first=2,
              second=100)
    case.meta = {"outage_us": outage_us, "loss_at": DR22_LOSS_AT, "reads": outage_us // DR22_OUTAGE_STEP_US,
                 "slots": DR22_SLOTS}
    return case


DR22_OUTAGE_STEP_US = 10
DR22_OUTAGE_US = 5000
DR22_OUTAGE_SHORT_US = 500


def service_case(name: str, rate_khz: int, expect: str = "expect_F.hex", rounds: int = 6) -> Case:
    """Each access kind alone, one request at a time, while events stream; the tester measures the
    request's last byte to the reply's last byte."""
    from krump import readout
    upgrade = expect != "expect_F.hex"
    accepts = poisson_at(3105 + rate_khz, rate_khz * 1000.0, 300, 9600)
    case = readout_case(name, "top_nominal", accepts, 10000, end_reads=False, expect=expect)
    case.links.pop("expect_F_upgrade.hex" if not upgrade else "expect_F.hex")
    if rate_khz > ACCEPT_RATE_HZ // 1000:
        # the Ethernet drain decides which accepts give events, so every event is optional with
        # its number and flags free (as in the release suite)
        records, _, fields = readout.read_case(CASES_DIR / "top_nominal", expect)
        ring = readout.Ring(records, fields)
        config = readout.Config()
        case.expected = [item for item in case.expected if item.stream != "event"]
        case.events = 0
        for number, slot in enumerate(accepts):
            accept_slot = RUN_START_SLOT + slot + readout.ACCEPT_DELAY
            event = readout.Event(number=number, accept_slot=accept_slot,
                                  event_slot=(accept_slot - readout.ACCEPT_DELAY - config.l_acc) & 0xFFFF,
                                  window=config.window, overlap=False)
            case.event(readout.event_words(ring, event), optional=True,
                       free_words=(EVENT_NUMBER_WORD, EVENT_FLAGS_WORD))
    for index in range(rounds):
        case.act("wait", 0, **case.wait_replies())
        start = {"when": "slot", "first": 1, "second": SERVICE_FIRST_SLOT + index * SERVICE_ROUND_SLOTS}
        case.read([(ID, RESET_VALUES[ID], STATUS_OK)], measure="sys", **start)
        case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], measure="slot", **case.wait_replies())
        case.write([(TABLE_WINDOW + PAGE_STRIDE + 4 * index, 0x100 + index, STATUS_OK)], measure="table",
                   **case.wait_replies())
        case.read(constant_reads(MAX_READ, SYS_CONSTANTS), measure="read120", **case.wait_replies())
    case.meta = {"accept_rate_khz": rate_khz, "accepts": len(accepts), "rounds": rounds}
    return case


SERVICE_FIRST_SLOT = 400
SERVICE_ROUND_SLOTS = 1400


def reset_queue_clk_rx_case(name: str = "reset_queue_clk_rx", expect: str = "expect_F.hex") -> Case:
    """Three 120-entry reads queued, then RXC stopped in a 1,472-byte frame behind them: the reads
    are kept and answered in order, and the first request after the reset is answered."""
    upgrade = expect != "expect_F.hex"
    case = readout_case(name, "top_nominal", RESET_ACCEPTS, 10000, end_reads=False, expect=expect)
    case.links.pop("expect_F_upgrade.hex" if not upgrade else "expect_F.hex")
    case.note = "clk_rx reset by an RXC stop of 3 us"
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), when="slot", first=1, second=RESET_SLOT)
    case.read(constant_reads(MAX_READ, SLOT_CONSTANTS, upgrade), when="gap", first=0)
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), when="gap", first=0)
    cut = ethernet(case.board_mac, HOST_MAC, ETHERTYPE_IP,
                   ipv4(HOST_IP, case.board_ip, 1, icmp_echo(8, 0x1234, 9, bytes(1472)), 9))
    case.send(cut, when="gap", first=0)
    case.act("rxc_stop", 3000, when="started", first=4000)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (RX_GOOD, case.counters[RX_GOOD] + 1, STATUS_OK),
               (RX_BAD_FCS, 1, STATUS_OK), (RX_OTHER, 0, STATUS_OK), (RX_OVERFLOW, 0, STATUS_OK),
               (UDP_BAD, 0, STATUS_OK), (QUEUE_FULL, 0, STATUS_OK)],
              when="reset_end", first=RESET_RX_REQUEST, second=0)

    # The counter read is served behind the two queued reads, and RX_GOOD counts a frame when it
    # arrives, so the last request waits for that reply as well as for the events.
    case.act("wait", 0, when="events", first=len(RESET_ACCEPTS))
    case.read([(EVENTS_SENT, len(RESET_ACCEPTS), STATUS_OK)], **case.wait_replies())
    return case


def reset_queue_clk_sys_case(name: str = "reset_queue_clk_sys", expect: str = "expect_F.hex") -> Case:
    """Three 120-entry reads queued when the oscillator stops: the clk_sys reset drops them, and
    the table and event destination with them."""
    from krump import readout
    upgrade = expect != "expect_F.hex"
    case = readout_case(name, "top_nominal", RESET_ACCEPTS, 10000, end_reads=False, expect=expect)
    case.links.pop("expect_F_upgrade.hex" if not upgrade else "expect_F.hex")
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), when="slot", first=1, second=RESET_SLOT)
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), when="gap", first=0, optional=True)
    case.read(constant_reads(MAX_READ, SYS_CONSTANTS), when="gap", first=0, optional=True)
    old_seq = case.next_seq[HOST]
    case.act("recovery", 0, when="replies", first=case.replies)
    case.act("osc_stop", 2000, when="now")

    # The table is gone: the old count is refused with 0 expected, and seq 0 starts again. The
    # receive side stays in reset until RXC is back after the PHY reset, so the first frame that
    # can be taken comes at the end of that reset.
    case.reset_sys()
    case.read([(ID, RESET_VALUES[ID], STATUS_OK)], seq=old_seq, when="reset_end", first=RESET_RX_REQUEST,
              second=0)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (EVENT_DESTINATION, 0, STATUS_OK), (QUEUE_FULL, 0, STATUS_OK)],
              **case.wait_replies())
    case.event_destination(**case.wait_replies())
    case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], when="slot", first=2, second=100)
    _, result = readout_model("top_nominal", RESET_ACCEPTS, 10000, expect=expect)
    run_two_events(case, result, RESET_SLOT + QUEUE_RESET_SLOTS, numbers_known=False, partial_slots=400)
    return case


# The oscillator stops once the first 120-entry read is answered, about 34 us (850 slots) after it
QUEUE_RESET_SLOTS = 850
# Lead of the read aimed at the end of the clk125 reset (see FIRST_ACCESS_LEAD). Its four entries
# make a frame 24 bytes shorter than that of upgrade_first_access, so it reaches the bus sooner.
QUEUE_FIRST_ACCESS_LEAD = 1384


def reset_queue_clk125_case(name: str = "reset_queue_clk125", expect: str = "expect_F.hex",
                            lead: int = QUEUE_FIRST_ACCESS_LEAD) -> Case:
    """CONTROL bit 0 with two slot-clocked reads and a clk_sys read queued behind it, and a read
    aimed at the first clk_sys cycle after the clk125 reset."""
    upgrade = expect != "expect_F.hex"
    case = readout_case(name, "top_nominal", RESET_ACCEPTS, 10000, end_reads=False, expect=expect)
    case.links.pop("expect_F_upgrade.hex" if not upgrade else "expect_F.hex")
    case.act("recovery", 0, when="slot", first=1, second=RESET_SLOT)
    case.write([(CONTROL, 1, STATUS_OK)], when="now")
    case.read([(Z_CUT, 0, STATUS_ABSENT), (W_MULT, 0, STATUS_ABSENT)], when="gap", first=0)
    case.read([(SLOT_NOW, 0, STATUS_ABSENT)], when="gap", first=0)
    case.read([(ID, RESET_VALUES[ID], STATUS_OK), (LOSS_COUNT, 0, STATUS_OK)], when="gap", first=0)
    case.write([(CONTROL, 0, STATUS_OK)], **case.wait_replies())

    # a read aimed at the end of the clk125 reset, as in upgrade_first_access, then the cleared counters
    expected = {Z_CUT: RESET_VALUES[Z_CUT], W_MULT: RESET_VALUES[W_MULT], ID: RESET_VALUES[ID],
                T_LOST: RESET_VALUES[T_LOST]}
    sequence = case.read([(a, v, STATUS_OK) for a, v in expected.items()], padding=FIRST_ACCESS_PADDING,
                         when="sync_ahead", first=2, second=lead)
    slot_registers = [a for a in expected if a >= FIND_THRESHOLD]
    for absent in range(1, len(slot_registers) + 1):
        entries = [(a, 0, STATUS_ABSENT) if a in slot_registers[:absent] else (a, v, STATUS_OK)
                   for a, v in expected.items()]
        reply = list(struct.pack(">HBB", sequence, len(entries), OP_READ | 0x80))
        for address, value, status in entries:
            reply += list(struct.pack(">III", address, value, status))
        case.alternative(expect_udp(HOST_PORT, REGISTER_PORT, reply))
    case.read([(a, v, STATUS_OK) for a, v in expected.items() if a >= FIND_THRESHOLD]
              + [(RUN_SLOTS, 0, STATUS_OK), (COUNTER_CLEARS, 2, STATUS_OK)], **case.wait_replies())
    case.read([(Z_CUT, RESET_VALUES[Z_CUT], STATUS_OK)], when="slot", first=2, second=100)
    _, result = readout_model("top_nominal", RESET_ACCEPTS, 10000, expect=expect)
    run_two_events(case, result, RESET_SLOT)
    return case


# The request path as the pin bench measured it (tb/top/README.md, "Release 1.2 runs"); the
# page-load case takes from it which burst finds the queue full, and the tester then checks it.
SERVICE_ESTIMATE = protocol_model.ServiceEstimate()
QUEUE_MARGIN_NS = 800                # every arrival this far from a slot release either way
RESEND_WINDOW = 3                    # requests a host keeps outstanding when it sends again


def burst_runs(load: list) -> list:
    """Bursts of consecutive addresses, at most BURST_WORDS words each."""
    runs = []
    for address, value in load:
        if runs and address == runs[-1][0] + 4 * len(runs[-1][1]) and len(runs[-1][1]) < BURST_WORDS:
            runs[-1][1].append(value)
        else:
            runs.append((address, [value]))
    return runs


def burst_frame_bytes(words: int) -> int:
    return 14 + 20 + 8 + 8 + 4 * words


def queue_plan(runs: list, refused_from: int | None = None) -> list:
    """Queue results of bursts sent back to back from an empty queue; bursts from ``refused_from``
    on are refused and make no bus access."""
    ends = protocol_model.back_to_back([burst_frame_bytes(len(words)) for _, words in runs])
    arrivals = [protocol_model.Arrival(end, burst_frame_bytes(len(words)), ["table"] * len(words), 60,
                                       refused=refused_from is not None and index >= refused_from)
                for index, (end, (_, words)) in enumerate(zip(ends, runs))]
    return protocol_model.QueueTiming(SERVICE_ESTIMATE).run(arrivals)


def burst_alone_ns(words: int) -> float:
    """A burst sent alone: its frame on the wire, its service and its reply."""
    estimate = SERVICE_ESTIMATE
    length = burst_frame_bytes(words)
    return (protocol_model.back_to_back([length])[0] + estimate.receive_ns + length * estimate.parse_ns_per_byte
            + estimate.execute_ns(["table"] * words) + estimate.reply_ns + protocol_model.back_to_back([60])[0])


def window_ends(runs: list, window: int) -> list:
    """Reply ends of bursts sent with at most ``window`` outstanding, from an empty queue at 0."""
    ends: list[float] = []
    results = []
    for index, (_, words) in enumerate(runs):
        start = max(ends[-1] + protocol_model.GAP_BYTES * protocol_model.BYTE_NS if ends else 0.0,
                    results[index - window].reply_end_ns if index >= window else 0.0)
        ends.append(protocol_model.back_to_back([burst_frame_bytes(len(words))], start)[0])
        arrivals = [protocol_model.Arrival(end, burst_frame_bytes(len(w)), ["table"] * len(w), 60)
                    for end, (_, w) in zip(ends, runs)]
        results = protocol_model.QueueTiming(SERVICE_ESTIMATE).run(arrivals)
    return [result.reply_end_ns for result in results]


def page_load_slots(load: list) -> int:
    """Slots from LOAD_SLOT to the end of send_page_queue_full's requests, about."""
    shorter = [run for run in burst_runs(load) if len(run[1]) < BURST_WORDS]
    runs = [run for run in burst_runs(load) if len(run[1]) == BURST_WORDS]
    plan = queue_plan(runs)
    lost = next((index for index, result in enumerate(plan) if result.full), len(runs))
    total = sum(burst_alone_ns(len(words)) for _, words in shorter)
    total += max([r.reply_end_ns for r in plan[:lost]], default=0.0)
    total += sum(protocol_model.back_to_back([burst_frame_bytes(len(words))])[0] for _, words in runs[lost + 1:])
    total += max(window_ends(runs[lost:], RESEND_WINDOW), default=0.0)
    return int(total / SLOT_NS)


def send_page_queue_full(case: Case, load: list, first_reads: list, switch_slot: int) -> dict:
    """Bursts back to back until one finds the queue full, the rest and PAGE_SWITCH_SLOT refused
    behind the lost one, then everything again from the lost burst (design review DR-21)."""
    # the shorter bursts one at a time, then the full ones back to back
    shorter = [run for run in burst_runs(load) if len(run[1]) < BURST_WORDS]
    runs = [run for run in burst_runs(load) if len(run[1]) == BURST_WORDS]
    plan = queue_plan(runs)
    lost = next((index for index, result in enumerate(plan) if result.full), None)
    if lost is None:
        raise SystemExit(f"top_vectors: {case.name}: no burst of {len(runs)} finds the queue full")
    margins = [result.margin_ns for result in plan[:lost + 1]]
    case.read(first_reads, when="slot", first=1, second=LOAD_SLOT)
    for address, words in shorter:
        case.burst(address, words, len(words), 0, **case.wait_replies())

    # back to back up to the lost burst
    seqs = []
    for index, (address, words) in enumerate(runs[:lost + 1]):
        when = case.wait_replies() if index == 0 else {"when": "gap", "first": 0}
        seqs.append(case.burst(address, words, len(words), 0, queue_full=index == lost, **when))

    # once the queue has drained, the rest and the switch are refused with the lost burst's seq
    refused = queue_plan(runs[lost + 1:] + [(PAGE_SWITCH_SLOT, [0])], refused_from=0)
    margins += [result.margin_ns for result in refused]
    for index, (address, words) in enumerate(runs[lost + 1:]):
        when = case.wait_replies() if index == 0 else {"when": "gap", "first": 0}
        seqs.append(case.burst(address, words, len(words), 0, **when))
    switch = case.write([(PAGE_SWITCH_SLOT, (1 << 16) | switch_slot, STATUS_OK)], when="gap", first=0)
    status = case.outcome.status, case.outcome.expected
    case.write([(PAGE_SWITCH_SLOT, (1 << 16) | switch_slot, STATUS_OK)], seq=switch, **case.wait_replies())

    if any(result.full for result in refused) or min(margins) < QUEUE_MARGIN_NS:
        raise SystemExit(f"top_vectors: {case.name}: a queue decision within {min(margins):.0f} ns of a release")

    # again from the lost burst, with at most RESEND_WINDOW requests outstanding
    answered = [case.replies]
    for index, (address, words) in enumerate(runs[lost:]):
        when = {"when": "replies", "first": answered[max(0, index + 1 - RESEND_WINDOW)]}
        case.burst(address, words, len(words), 0, seq=seqs[lost + index], **when)
        answered.append(case.replies)
    case.write([(PAGE_SWITCH_SLOT, (1 << 16) | switch_slot, STATUS_OK)], seq=switch,
               when="replies", first=answered[max(0, len(answered) - RESEND_WINDOW)])
    case.read([(PAGE_ACTIVE, 0xF, STATUS_OK)], when="slot", first=1, second=switch_slot - RUN_START_SLOT + 200)
    return {"bursts": len(shorter) + len(runs), "full_bursts": len(runs), "lost_burst": lost, "lost_seq": seqs[lost],
            "switch_refused": list(status),
            "queue_margin_ns": round(min(margins)), "estimate": dataclasses.asdict(SERVICE_ESTIMATE)}


def dr21_page_case(name: str, upgrade: bool, whole: bool) -> Case:
    """A page-1 load in back-to-back bursts under saturated traffic in which one burst finds the
    queue full; the switch is refused and the load sent again from the lost burst. The CI case
    loads the first DR21_CI_BURSTS bursts of the fitter's activation tables, the full-suite case
    the whole fitter page over the records of page_switch_whole."""
    from krump import export, network, readout, vectors
    from krump import model as m
    case = Case(name)
    if upgrade:
        _, load = load_both_images(CASES_DIR / UPGRADE_PAGE_FILE)
        load = [(a, d) for a, d in load if a < TABLE_WINDOW + CLASSIFIER_STRIDE]
        first_reads = [(VERSION, export.VERSION_UPGRADE, STATUS_OK), (PAGE_ACTIVE, 0, STATUS_OK)]
    else:
        load = [(address, value) for address, value in
                export.read_register_load(CASES_DIR / "unit" / "tables" / "load_page1.txt")
                if address < TABLE_WINDOW + CLASSIFIER_STRIDE]
        first_reads = [(PAGE_ACTIVE, 0, STATUS_OK)]
    if not whole:
        load = [(a, d) for a, d in load if not weight_block_write(a, d)][:DR21_CI_BURSTS * BURST_WORDS]
    if upgrade:
        weights = export.apply_register_load(*export.read_upgrade_mem_weights(), load)
    else:
        weights = export.apply_register_load(*network.load_default_weights(), load)
    if whole:
        records, _, _ = readout.read_case(OWN_CASES / "page_switch_whole")
        records = records.reshape(len(records), 8, 3)
        case.links["links.hex"] = "top_pins/page_switch_whole/links.hex"
    else:
        records, _ = saturated_records(case)
    slots = len(records)
    switch_slot = RUN_START_SLOT + LOAD_SLOT + int(DR21_SWITCH_MARGIN * page_load_slots(load))
    params = m.ModelParams(PAGE_SWITCH_SLOT=switch_slot,
                           **({"upgrade_weights": weights} if upgrade else {"weights": weights}))
    shipping, upgraded = m.both_images(records, params)
    plain_shipping, plain_upgraded = m.both_images(records, m.ModelParams())
    fields = list(upgraded.F) if upgrade else list(shipping.F)
    original = list(plain_upgraded.F) if upgrade else list(plain_shipping.F)
    image = "upgrade" if upgrade else "shipping"
    case.files["expect_F_upgrade.hex" if upgrade else "expect_F.hex"] = [
        f"F (68 bit) sent in slot i, {image} image, page 1 from event slot {switch_slot}"] + [
        vectors.hex_field(v, 68) for v in fields]
    case.files["timing.hex"] = ["timing payload of timing slot i (18 bit), no accepts"] + [
        f"{IDLE_PAYLOAD:05x}"] * slots
    changed = [i for i, (a, b) in enumerate(zip(original, fields)) if a != b]
    if not changed:
        raise SystemExit(f"top_vectors: the page switch of {name} changes no frame in {slots} slots")
    case.meta = {"switch_slot": switch_slot, "writes": len(load), "frames_changed": len(changed),
                 "first_changed_output_slot": changed[0], "slots": slots,
                 "load_slots_estimated": page_load_slots(load)}
    case.meta.update(send_page_queue_full(case, load, first_reads, switch_slot))
    return case


DR21_SWITCH_MARGIN = 1.25            # the named slot against the estimated length of the load
DR21_CI_BURSTS = 7                   # 255-word bursts of the CI case


def rumur_clients(first: int, count: int) -> list:
    return [Client(bytes([2, 0, 0, 0, 2, n]), bytes([192, 168, 1, n]), 51000 + n) for n in range(first, first + count)]


def counterexamples_case() -> Case:
    """The counterexamples of the Rumur model of the request protocol (specification 8.6), each with
    clients of its own, as the board answers them by the rules of 8.2."""
    case = Case("dr21_counterexamples")
    quiet_timing(case)
    back = {"when": "gap", "first": 0}
    idle = case.wait_replies
    busy_0 = [(DROP_BUSY, None, STATUS_OK)]
    ident = [(ID, RESET_VALUES[ID], STATUS_OK)]
    start = {"when": "slot", "first": 1, "second": 100}

    # H1: a resend of seq 0 queued behind seq 1 restarts the source, and seq 1 runs again
    (a,) = rumur_clients(10, 1)
    case.read(ident, client=a, **start)
    case.read(busy_0, client=a, **back)
    case.read(ident, client=a, seq=0, **back)
    case.restart(a)
    case.take_seq(a, None)
    case.read(busy_0, client=a, **idle())

    # H2: a new process on the same address and port inherits the old one's requests; its write
    # is answered from the old one's stored reply and never executed
    (a,) = rumur_clients(11, 1)
    case.read(ident, client=a, **idle())
    case.read(ident, client=a, seq=0, **back)
    old = case.write([(T_TRAIN, 1000000, STATUS_OK)], client=a, **back)
    case.write([(T_TRAIN, 2000000, STATUS_OK)], client=a, seq=old, **back)
    case.read([(T_TRAIN, 1000000, STATUS_OK)], client=a, **idle())
    case.write([(T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK)], client=a, **idle())

    # E2: a seq-0 copy of a clear-on-read read gets the stored reply, not a restart
    (a,) = rumur_clients(12, 1)
    case.read(busy_0, client=a, seq=0, **idle())
    case.next_seq[a] = 1
    line = len(case.expected) + 1
    case.read(busy_0, client=a, seq=0, **back)
    case.expected[-1].tags.append(f"equal:{line}")

    # E3: a request after a lost one is refused, and the lost one sent again recovers
    (a,) = rumur_clients(13, 1)
    case.read(ident, client=a, **idle())
    lost = case.take_seq(a, None)
    case.read([(T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK)], client=a, **idle())
    case.write([(T_TRAIN, 50003, STATUS_OK)], client=a, seq=lost, **idle())
    case.read([(T_TRAIN, 50003, STATUS_OK)], client=a, seq=(lost + 1) & 0xFFFF, **idle())
    case.next_seq[a] = (lost + 2) & 0xFFFF
    case.write([(T_TRAIN, RESET_VALUES[T_TRAIN], STATUS_OK)], client=a, **idle())

    # E4 and E5: the stored reply goes only to its own source, and a refusal does not replace it
    a, b = rumur_clients(14, 2)
    case.read(ident, client=a, **idle())
    case.read([(VERSION, None, STATUS_OK)], client=b, **idle())
    line = len(case.expected) + 1
    case.read(ident, client=a, seq=0, **idle())
    case.read([(VERSION, None, STATUS_OK)], client=b, seq=0, **idle())
    case.expected[-1].tags.append(f"equal:{line}")

    # S1: a forgotten source's seq-0 copy is executed again, as a new source
    a, b, c, d, e = rumur_clients(16, 5)
    case.read(ident, client=a, **idle())
    for other in (b, c, d, e):
        case.read(ident, client=other, **idle())
    case.read(ident, client=a, **idle())
    case.read(ident, client=a, seq=0, **idle())
    case.next_seq[a] = 1
    case.read(ident, client=a, **idle())
    counter_reads(case, **idle())
    case.meta = {"slots": COUNTEREXAMPLE_SLOTS, "requests_refused": case.protocol.counters["REQUESTS_REFUSED"]}
    return case


COUNTEREXAMPLE_SLOTS = 2000


CASES = {"eth_basic": basic_case, "echo": echo_case, "eth_clock_stop": clock_stop_case,
         "readout_20k": readout_20k_case, "readout_burst": readout_burst_case,
         "readout_sustained": readout_sustained_case, "page_switch": page_switch_case, "page_switch_whole": page_switch_whole_case,
         "reset_clk_rx": reset_rx_case, "reset_clk_sys": reset_sys_case,
         "reset_clk125": reset_clk125_case, "link_stop_empty": link_stop_empty_case,
         "readout_loss": readout_loss_case, "drift": drift_case,
         "pll_right_loss": pll_right_loss_case, "netlist_smoke": netlist_smoke_case,
         "thresholds": thresholds_case, "thresholds_upgrade": lambda: thresholds_case("thresholds_upgrade", True),
         "address_change": address_change_case, "upgrade_low_threshold": low_threshold_case,
         "upgrade_low_clock_stop": low_clock_stop_case, "upgrade_first_access": first_access_case,
         "upgrade_page_switch": upgrade_page_switch_case, "upgrade_page_whole": upgrade_page_whole_case,
         "dr19_two_clients": dr19_case,
         "upgrade_dr19_two_clients": lambda: dr19_case("upgrade_dr19_two_clients", "expect_F_upgrade.hex"),
         "dr20_arp_echo": dr20_case,
         "upgrade_dr20_arp_echo": lambda: dr20_case("upgrade_dr20_arp_echo", "expect_F_upgrade.hex"),
         "dr21_page_load": lambda: dr21_page_case("dr21_page_load", False, False),
         "upgrade_dr21_page_load": lambda: dr21_page_case("upgrade_dr21_page_load", True, False),
         "dr21_page_whole": lambda: dr21_page_case("dr21_page_whole", False, True),
         "upgrade_dr21_page_whole": lambda: dr21_page_case("upgrade_dr21_page_whole", True, True),
         "dr21_sources": dr21_sources_case,
         "dr21_counterexamples": counterexamples_case,
         "dr22_clock_stop": lambda: dr22_clock_stop_case("dr22_clock_stop", dr22_offsets(DR22_CI_OFFSETS)),
         "dr22_clock_stop_sweep": lambda: dr22_clock_stop_case("dr22_clock_stop_sweep",
                                                               dr22_offsets(DR22_FULL_OFFSETS, DR22_FULL_FIRST_NS)),
         "dr22_pll_stop": lambda: dr22_clock_stop_case("dr22_pll_stop", dr22_offsets(DR22_RESIDUAL_OFFSETS,
                                                                                        DR22_RESIDUAL_FIRST_NS),
                                                       "residual"),
         "dr22_outage": lambda: dr22_outage_case("dr22_outage", DR22_OUTAGE_US),
         "dr22_outage_short": lambda: dr22_outage_case("dr22_outage_short", DR22_OUTAGE_SHORT_US),
         "dr23_rates": dr23_case,
         "service_20k": lambda: service_case("service_20k", 20),
         "service_120k": lambda: service_case("service_120k", 120),
         "upgrade_service_20k": lambda: service_case("upgrade_service_20k", 20, "expect_F_upgrade.hex"),
         "upgrade_service_120k": lambda: service_case("upgrade_service_120k", 120, "expect_F_upgrade.hex"),
         "reset_queue_clk_sys": reset_queue_clk_sys_case,
         "reset_queue_clk_rx": reset_queue_clk_rx_case,
         "reset_queue_clk125": reset_queue_clk125_case,
         "upgrade_reset_queue_clk_sys": lambda: reset_queue_clk_sys_case("upgrade_reset_queue_clk_sys",
                                                                          "expect_F_upgrade.hex"),
         "upgrade_reset_queue_clk_rx": lambda: reset_queue_clk_rx_case("upgrade_reset_queue_clk_rx",
                                                                        "expect_F_upgrade.hex"),
         "upgrade_reset_queue_clk125": lambda: reset_queue_clk125_case("upgrade_reset_queue_clk125",
                                                                        "expect_F_upgrade.hex")}


# the longest cases first, so that they start at once when the cases are written in parallel
LONG_CASES = ("upgrade_page_whole", "page_switch_whole", "thresholds", "thresholds_upgrade", "dr21_page_whole",
              "upgrade_dr21_page_whole", "dr21_page_load", "upgrade_dr21_page_load")


def write_case(name: str, out: str) -> str:
    case = CASES[name]()
    if case.protocol.counters["EVENTS_NOWHERE"] != case.events_nowhere:
        raise SystemExit(f"top_vectors: {name}: {case.protocol.counters['EVENTS_NOWHERE']} events discarded "
                         f"for want of an event destination, {case.events_nowhere} meant")
    folder = pathlib.Path(out) / name
    case.write_files(folder, f"python3 {GENERATOR} {name}")
    return f"top_vectors: {folder}: {len(case.requests)} requests, {len(case.expected)} expected frames"


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES) + ["all", "release"])
    parser.add_argument("--out", default=str(OWN_CASES.relative_to(REPOSITORY)))
    parser.add_argument("--jobs", type=int, default=4, help="cases written at a time")
    args = parser.parse_args()
    if args.case == "release":
        for case in release_cases():
            out = pathlib.Path(args.out) / case.name
            case.write_files(out, f"python3 {GENERATOR} release")
            print(f"top_vectors: {out}: {len(case.requests)} requests, {len(case.expected)} expected frames",
                  flush=True)
        return 0
    names = sorted(set(CASES) - {"echo"}, key=lambda n: (n not in LONG_CASES, n)) if args.case == "all" \
        else [args.case]
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for line in pool.map(write_case, names, [args.out] * len(names)):
            print(line, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
