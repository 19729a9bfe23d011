#!/usr/bin/env python3
"""Request path bench script: queued register requests, sequence rule, event destination."""

import argparse
import random
import struct
import sys

from eth_vectors import (BROADCAST, EVENT_PORT, OUR_IP, OUR_MAC, REGISTER_PORT, arp, ethernet,
                         icmp_echo, ipv4, udp, wire)

COUNTERS = ["RX_GOOD", "RX_BAD_FCS", "RX_RUNT", "RX_OTHER", "RX_OVERFLOW", "TX_FRAMES",
            "UDP_BAD", "EVENTS_SENT", "EVENTS_NOWHERE", "ARP_ICMP", "QUEUE_FULL",
            "REQUESTS_REFUSED"]

QUEUE_SLOTS = 4
TABLE_ENTRIES = 4
EVENT_DESTINATION = 0x0028
ID_VALUE = 0x4B524D50

# Planted faults of the reference: each must make the bench fail
PLANTS = {
    "repeat-executed": "a repeat with its stored reply is executed again",
    "no-status-4": "a repeat whose stored reply is gone gets the stored reply",
    "check-at-enqueue": "the sequence rule is judged when a request is queued",
    "queue-five": "the queue holds five requests",
    "full-judged-late": "a slot freed while a request is parsed takes it",
    "evict-newest": "a fifth source takes the most recently executed entry",
    "expected-newest": "a short reply gives the newest seq, not the next",
    "destination-follows": "events follow the last request served",
    "destination-not-cleared": "a write with bit 0 clear keeps the destination",
    "full-counted-bad": "a well-formed request dropped by a full queue counts in UDP_BAD",
    "reset-keeps-table": "reset_sys keeps the source table",
    "loss-drops-queue": "an RXC loss drops the queued requests",
    "short-stored": "a short reply replaces the stored reply",
    "refused-uncounted": "refused requests are not counted",
    "seq0-unknown-refused": "a seq-0 request from a source not in the table is refused",
    "burst-goes-on": "a burst write goes on past a word answered 1",
    "seq0-first": "seq 0 is tried as a restart before the repeat rows",
    "no-sequence": "any seq from a source in the table is executed",
}


class Client:
    def __init__(self, name, mac, ip, port):
        self.name = name
        self.mac = bytes.fromhex(mac)
        self.ip = bytes(ip)
        self.port = port

    @property
    def source(self):
        return (self.ip, self.port)


class Request:
    """op 1/2: entries of (address, data); op 3: (address, [words])."""

    def __init__(self, client, seq, op, entries, mac=None):
        self.client = client
        self.seq = seq & 0xFFFF
        self.op = op
        self.entries = entries
        self.mac = mac or client.mac
        if op == 3:
            address, words = entries
            self.payload = struct.pack("!HBBI", self.seq, len(words), op, address) \
                + b"".join(struct.pack("!I", word) for word in words)
        else:
            self.payload = struct.pack("!HBB", self.seq, len(entries), op) \
                + b"".join(struct.pack("!II", a, d) for a, d in entries)
        self.frame = ethernet(OUR_MAC, self.mac, 0x0800,
                              ipv4(client.ip, OUR_IP, 17, udp(client.port, REGISTER_PORT, self.payload)))

    @property
    def label(self):
        return "%s seq %d op %d" % (self.client.name, self.seq, self.op)


class Responder:
    """Mirror of the bench's register-bus responder."""

    def __init__(self):
        self.memory = {}

    def status(self, address, write):
        top = address >> 28
        if top == 0xC:
            return 1
        if top == 0xE:
            return 2
        if address < 0x100:
            if write and address in (0x0000, 0x002C, 0x00B8, 0x00BC):
                return 2
            return 0
        if address < 0x600:
            return 0
        if 0x10000 <= address <= 0x3FFFC:
            return 2 if not write else 0
        return 2

    def access(self, write, address, data, destination):
        status = self.status(address, write)
        if write:
            if status == 0:
                self.memory[address] = data
            return data, status
        if status:
            return 0, status
        if address == 0x0000:
            return ID_VALUE, 0
        if address in (0x0028, 0x002C, 0x00B8, 0x00BC):
            if destination is None:
                return 0, 0
            mac, ip, port = destination
            mac_value = int.from_bytes(mac, "big")
            return {0x0028: (port << 16) | 1, 0x002C: int.from_bytes(ip, "big"),
                    0x00B8: mac_value >> 32, 0x00BC: mac_value & 0xFFFFFFFF}[address], 0
        if 0x0200 <= address <= 0x020C:
            # clear on read
            return self.memory.pop(address, 0), 0
        return self.memory.get(address, address ^ 0x5A5A5A5A), 0


class Board:
    """Reference of the register protocol (Specification 8.2) and the script it drives."""

    def __init__(self, plant=None):
        self.plant = plant
        self.lines = []
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.arp_sent = 0
        self.echo_sent = 0
        self.frames_sent = 0
        self.accesses = 0
        self.longest_frame = 0
        self.responder = Responder()
        self.reset_state()

    def reset_state(self):
        self.queue = []
        self.serving = None
        self.stalled = False
        self.table = []            # entries [ip, port, newest, executed order]
        self.executions = 0
        self.stored = None         # (ip, port, seq, frame)
        self.destination = None    # (mac, ip, port)
        self.deferred = None
        self.last_served = None

    # Script lines
    def line(self, text):
        self.lines.append(text)

    def note(self, text):
        self.lines.append("# " + text)
        self.lines.append("note " + text.replace(" ", "_"))

    def wait(self, cycles):
        self.line("wait %d" % cycles)

    def idle(self, cycles=400):
        self.line("waitidle %d" % cycles)

    def expect(self, kind, frame):
        if len(frame) < 60:
            frame = frame + bytes(60 - len(frame))
        self.frames_sent += 1
        self.counts["TX_FRAMES"] += 1
        self.line("expect %s %s" % (kind, wire(frame, pad=False).hex()))

    def wait_frames(self):
        self.line("waitframes %d" % self.frames_sent)

    def wait_accesses(self):
        self.line("waitaccess %d" % self.accesses)

    def check_counters(self):
        self.counts["ARP_ICMP"] = (self.echo_sent << 16) | self.arp_sent
        self.line("counters " + " ".join("%08x" % self.counts[name] for name in COUNTERS))

    def check_destination(self):
        if self.destination is None:
            self.line("destination 0")
        else:
            mac, ip, port = self.destination
            self.line("destination 1 %s %s %04x" % (mac.hex(), ip.hex(), port))

    def check_destination_zero(self):
        self.line("destination zero")

    def settle(self):
        """Wait for the replies, then for quiet, and check counters and destination."""
        self.wait_frames()
        # a frame is counted once the parser has read it, about one frame time after its end
        self.wait(self.longest_frame + 200)
        self.longest_frame = 0
        self.idle()
        self.check_counters()
        self.check_destination()

    # Frames to the board
    def send_frame(self, frame, gap=16, error_at=-1):
        self.longest_frame = max(self.longest_frame, len(wire(frame)))
        self.line("send %d %d %s" % (gap, error_at, wire(frame).hex()))

    def arp_request(self, client, gap=16):
        frame = ethernet(BROADCAST, client.mac, 0x0806, arp(1, client.mac, client.ip, bytes(6), OUR_IP))
        self.send_frame(frame, gap)
        self.counts["RX_GOOD"] += 1
        self.arp_sent += 1
        self.expect("arp", ethernet(client.mac, OUR_MAC, 0x0806, arp(2, OUR_MAC, OUR_IP, client.mac, client.ip)))

    def ping(self, client, size, sequence, gap=16):
        data = bytes((sequence + 3 * i) & 0xFF for i in range(size))
        frame = ethernet(OUR_MAC, client.mac, 0x0800,
                         ipv4(client.ip, OUR_IP, 1, icmp_echo(8, 0x4242, sequence, data), identification=sequence))
        self.send_frame(frame, gap)
        self.counts["RX_GOOD"] += 1
        self.echo_sent += 1
        self.expect("echo", ethernet(client.mac, OUR_MAC, 0x0800,
                                     ipv4(OUR_IP, client.ip, 1, icmp_echo(0, 0x4242, sequence, data))))

    def malformed(self, client, payload, gap=16):
        frame = ethernet(OUR_MAC, client.mac, 0x0800,
                         ipv4(client.ip, OUR_IP, 17, udp(client.port, REGISTER_PORT, payload)))
        self.send_frame(frame, gap)
        self.counts["RX_GOOD"] += 1
        self.counts["UDP_BAD"] += 1

    def request(self, request, gap=16, error_at=-1, freed_while_parsed=False):
        self.send_frame(request.frame, gap, error_at)
        self.counts["RX_GOOD"] += 1
        if freed_while_parsed and self.plant == "full-judged-late":
            self.deferred = request
            return
        self.arrive(request)

    def transact(self, request, gap=16):
        """One request and its reply, then quiet."""
        self.request(request, gap)
        self.wait_frames()
        self.idle(100)

    def event(self, words):
        self.line("event " + " ".join("%08x" % word for word in words))
        destination = self.destination
        if self.plant == "destination-follows":
            destination = self.last_served
        if destination is None:
            self.counts["EVENTS_NOWHERE"] += 1
            return
        mac, ip, port = destination
        self.counts["EVENTS_SENT"] += 1
        payload = b"".join(struct.pack("!I", word) for word in words)
        self.expect("event", ethernet(mac, OUR_MAC, 0x0800, ipv4(OUR_IP, ip, 17, udp(EVENT_PORT, port, payload))))

    # Queue
    def occupancy(self):
        return len(self.queue) + (self.serving is not None)

    def arrive(self, request):
        slots = QUEUE_SLOTS + (self.plant == "queue-five")
        if self.occupancy() >= slots:
            self.counts["UDP_BAD" if self.plant == "full-counted-bad" else "QUEUE_FULL"] += 1
            self.line("# %s dropped, queue full" % request.label)
            return False
        if self.plant == "check-at-enqueue":
            request.verdict = self.judge(request)
        self.queue.append(request)
        self.advance()
        return True

    def stall(self):
        """Hold every bus answer from now until release."""
        self.stalled = True
        self.line("stall 1")

    def release(self, keep=False):
        """Answer the held access and serve what waits; with keep, hold the next access again."""
        self.line("release %d" % keep)
        self.stalled = keep
        if self.serving is not None:
            request, remaining = self.serving
            if keep and remaining:
                sys.exit("release: a request held again must have one access")
            self.serving = None
            self.finish(request, remaining)
        if self.deferred is not None:
            self.arrive(self.deferred)
            self.deferred = None
        self.advance()

    def end_batch(self):
        """Release a held access, or stop stalling when none was held."""
        if self.serving is not None:
            self.release()
        else:
            self.stalled = False
            self.line("stall 0")

    def release_stale(self):
        """Answer a held access whose request a reset has dropped."""
        self.line("release 0")
        self.stalled = False

    def advance(self):
        while self.serving is None and self.queue:
            request = self.queue.pop(0)
            self.take(request)

    # Source table and sequence rule
    def entry(self, request):
        for entry in self.table:
            if (entry[0], entry[1]) == request.client.source:
                return entry
        return None

    def judge(self, request):
        entry = self.entry(request)
        stored_here = self.stored is not None and self.stored[:3] == (request.client.ip, request.client.port,
                                                                      request.seq)
        if request.seq == 0 and self.plant == "seq0-first":
            return "execute"
        if entry is not None and request.seq == entry[2]:
            if self.plant == "repeat-executed":
                return "execute"
            if stored_here or self.plant == "no-status-4":
                return "stored"
            return "gone"
        if request.seq == 0 and entry is None and self.plant == "seq0-unknown-refused":
            return "refuse"
        if request.seq == 0 or (entry is not None and request.seq == (entry[2] + 1) & 0xFFFF):
            return "execute"
        if entry is not None and self.plant == "no-sequence":
            return "execute"
        return "refuse"

    def expected_seq(self, request):
        entry = self.entry(request)
        if entry is None:
            return 0
        return entry[2] if self.plant == "expected-newest" else (entry[2] + 1) & 0xFFFF

    def short_reply(self, request, status):
        client = request.client
        payload = struct.pack("!HBBI", request.seq, 0, request.op | 0x80,
                              (status << 16) | self.expected_seq(request))
        frame = ethernet(request.mac, OUR_MAC, 0x0800,
                         ipv4(OUR_IP, client.ip, 17, udp(REGISTER_PORT, client.port, payload)))
        if not self.plant == "refused-uncounted":
            self.counts["REQUESTS_REFUSED"] += 1
        self.line("# %s refused, status %d" % (request.label, status))
        self.expect("reply", frame)
        if self.plant == "short-stored":
            self.stored = (client.ip, client.port, request.seq, frame)

    def take(self, request):
        verdict = getattr(request, "verdict", None) or self.judge(request)
        if verdict == "stored":
            # the stored reply goes to the Ethernet source address of the repeat (8.2, replies)
            self.line("# %s repeat, stored reply" % request.label)
            self.expect("reply", request.mac + self.stored[3][6:])
            return
        if verdict == "gone":
            self.short_reply(request, 4)
            return
        if verdict == "refuse":
            self.short_reply(request, 3)
            return

        # execute: the table entry first, then the accesses
        entry = self.entry(request)
        if entry is None:
            if len(self.table) >= TABLE_ENTRIES:
                pick = max if self.plant == "evict-newest" else min
                victim = pick(self.table, key=lambda item: item[3])
                self.line("# %s takes the entry of %s port %d" % (request.label, victim[0].hex(), victim[1]))
                self.table.remove(victim)
            entry = [request.client.ip, request.client.port, 0, 0]
            self.table.append(entry)
        entry[2] = request.seq
        entry[3] = self.executions
        self.executions += 1
        self.line("# %s executed" % request.label)
        request.results = []
        remaining = self.accesses_of(request)
        if self.stalled:
            # the first access is made and its answer held until release
            self.emit_access(request, remaining[0], len(remaining) == 1)
            self.serving = (request, remaining[1:])
            return
        self.finish(request, remaining)

    def accesses_of(self, request):
        if request.op == 3:
            address, words = request.entries
            return [(True, address + 4 * k, word) for k, word in enumerate(words)]
        return [(request.op == 2, address, data) for address, data in request.entries]

    def burst_stopped(self, request):
        return request.op == 3 and self.plant != "burst-goes-on" \
            and any(status for _, _, status in request.results)

    def emit_access(self, request, access, final):
        write, address, data = access
        value, status = self.responder.access(write, address, data, self.destination)
        self.accesses += 1
        last = final or (status != 0 and request.op == 3 and self.plant != "burst-goes-on")
        self.line("access %d %08x %08x %d" % (write, address, data if write else 0, last))
        if write and address == EVENT_DESTINATION and status == 0:
            if data & 1:
                self.destination = (request.mac, request.client.ip, request.client.port)
            elif self.plant != "destination-not-cleared":
                self.destination = None
        request.results.append((address, value, status))

    def finish(self, request, remaining):
        for index, access in enumerate(remaining):
            if self.burst_stopped(request):
                break
            self.emit_access(request, access, index == len(remaining) - 1)
        if request.op == 3:
            performed = 0
            failure = 0
            for _, _, status in request.results:
                if status:
                    failure = status
                    break
                performed += 1
            count = len(request.entries[1])
            entries = [(request.entries[0], performed, failure)]
        else:
            count = len(request.entries)
            entries = request.results
        payload = struct.pack("!HBB", request.seq, count, request.op | 0x80)
        for entry in entries:
            payload += struct.pack("!III", *entry)
        client = request.client
        frame = ethernet(request.mac, OUR_MAC, 0x0800,
                         ipv4(OUR_IP, client.ip, 17, udp(REGISTER_PORT, client.port, payload)))
        self.stored = (client.ip, client.port, request.seq, frame)
        self.last_served = (request.mac, client.ip, client.port)
        self.expect("reply", frame)

    # Resets
    def sysreset(self):
        self.line("sysreset 20")
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.arp_sent = self.echo_sent = 0
        if self.plant == "reset-keeps-table":
            table = self.table
            self.reset_state()
            self.table = table
        else:
            self.reset_state()
        self.line("present")

    def rx_loss(self, request, cut_at, pause_ns):
        """RXC stops in the middle of a request; the partial frame is counted and lost."""
        self.line("cut %d %d %s" % (cut_at, pause_ns, wire(request.frame).hex()))
        self.counts["RX_BAD_FCS"] += 1
        if self.plant == "loss-drops-queue":
            self.queue = []
        self.line("present")


DAQ = Client("daq", "AA0000000001", [192, 168, 1, 10], 50000)
MONITOR = Client("monitor", "AA0000000002", [192, 168, 1, 11], 50001)
DAQ_OTHER_PORT = Client("daq-50002", "AA0000000001", [192, 168, 1, 10], 50002)
CONSOLE = Client("console", "AA0000000003", [192, 168, 1, 12], 50000)
SPARE = Client("spare", "AA0000000004", [192, 168, 1, 13], 40000)
SECOND_NIC = bytes.fromhex("AA00000000F2")


def event_words(number, length):
    words = [0x4B455654, number, 0x07020000 | (1024 + number), 0]
    words += [(number * 0x01000193 + k * 0x9E3779B1) & 0xFFFFFFFF for k in range(length - 4)]
    return words[:length]


def build(plant=None):
    board = Board(plant)
    events = iter(range(1, 1000))

    def following(client, ahead=0):
        """The seq a host that saw every reply sends next, ahead requests later."""
        entry = board.entry(Request(client, 0, 1, [(0, 0)]))
        return 0 if entry is None else (entry[2] + 1 + ahead) & 0xFFFF

    def newest(client):
        entry = board.entry(Request(client, 0, 1, [(0, 0)]))
        return 0 if entry is None else entry[2]

    def transact(client, op, entries, seq=None, **options):
        board.transact(Request(client, following(client) if seq is None else seq, op, entries, **options))

    board.note("events before any destination are discarded")
    board.check_destination_zero()
    board.event(event_words(next(events), 16))
    board.event(event_words(next(events), 3))
    board.idle()
    board.check_counters()

    board.note("sequence rule rows in order, one source")
    transact(DAQ, 1, [(0x0000, 0)])
    transact(DAQ, 1, [(0x0000, 0)], seq=0)
    transact(DAQ, 2, [(0x0100, 7)], seq=0)
    transact(DAQ, 2, [(0x0100, 0x11111111), (0x0104, 0x22222222)])
    transact(DAQ, 2, [(0x0100, 0x11111111), (0x0104, 0x22222222)], seq=1)
    transact(DAQ, 1, [(0x0100, 0)], seq=3)
    transact(DAQ, 1, [(0x0104, 0)], seq=1)
    transact(DAQ, 1, [(0x0100, 0)], seq=0xFFFF)
    transact(DAQ, 1, [(0x0100, 0), (0x0104, 0), (0xE0000000, 0), (0xC0000010, 0), (0x0000, 0), (0x0108, 0)])
    board.settle()

    board.note("a second source, status 4 when the stored reply is another request's")
    transact(MONITOR, 1, [(0x0000, 0)], seq=5)
    transact(MONITOR, 1, [(0x0040, 0)])
    transact(DAQ, 1, [(0x0100, 0)], seq=newest(DAQ))
    transact(DAQ, 3, (0x10000, [0x100 + k for k in range(5)]))
    transact(MONITOR, 1, [(0x0040, 0)], seq=0)
    transact(MONITOR, 1, [(0x0040, 0)], seq=7)
    transact(DAQ, 1, [(0x0040, 0)], seq=newest(DAQ))
    board.settle()

    board.note("a refusal leaves the stored reply of the last request executed")
    transact(MONITOR, 1, [(0x0044, 0), (0x0048, 0)])
    transact(DAQ, 1, [(0x0000, 0)], seq=9)
    transact(CONSOLE, 1, [(0x0000, 0)], seq=4)
    transact(MONITOR, 1, [(0x0000, 0)], seq=newest(MONITOR))
    board.settle()

    board.note("seq 0 restarts a source, and repeats once it is the newest")
    transact(DAQ, 1, [(0x0000, 0)], seq=0)
    transact(DAQ, 1, [(0x0000, 0)], seq=0)
    transact(DAQ, 1, [(0x0000, 0)], seq=4)
    transact(DAQ, 1, [(0x0104, 0)])
    transact(DAQ, 1, [(0x0108, 0)])
    transact(DAQ, 1, [(0x0104, 0)], seq=0)
    transact(DAQ, 1, [(0x0104, 0)], seq=2)
    transact(DAQ, 1, [(0x0104, 0)])
    board.settle()

    board.note("a source is an IP address and a UDP port, not a MAC address")
    transact(DAQ_OTHER_PORT, 1, [(0x0000, 0)], seq=2)
    transact(CONSOLE, 1, [(0x0000, 0)], seq=2)
    transact(DAQ, 1, [(0x0100, 0)], mac=SECOND_NIC)
    transact(DAQ, 1, [(0x0100, 0)], seq=newest(DAQ))
    transact(DAQ, 1, [(0x0100, 0)])
    board.settle()

    board.note("bursts: whole, cut by a word answered 2 and by one answered 1")
    transact(DAQ, 3, (0x18000, [0x1000 + k for k in range(255)]))
    transact(DAQ, 3, (0x05F8, [1, 2, 3, 4]))
    transact(DAQ, 3, (0xC0000000, [5, 6]))
    transact(DAQ, 1, [(0x05F8 + 4 * k, 0) for k in range(3)])
    board.settle()

    board.note("a repeated read of a clear-on-read register loses no count")
    transact(DAQ, 2, [(0x0204, 9)])
    transact(DAQ, 1, [(0x0204, 0)])
    transact(DAQ, 1, [(0x0204, 0)], seq=newest(DAQ))
    transact(MONITOR, 1, [(0x0040, 0)])
    transact(DAQ, 1, [(0x0204, 0)], seq=newest(DAQ))
    transact(DAQ, 1, [(0x0204, 0)])
    board.settle()

    board.note("event destination: reads and refused writes do not move it")
    board.event(event_words(next(events), 8))
    transact(MONITOR, 1, [(0x0028, 0), (0x002C, 0), (0x00B8, 0), (0x00BC, 0)])
    board.event(event_words(next(events), 8))
    transact(DAQ, 2, [(EVENT_DESTINATION, 1)], seq=following(DAQ, 3))
    transact(DAQ, 2, [(EVENT_DESTINATION, 1)], seq=newest(DAQ))
    board.idle()
    board.event(event_words(next(events), 8))
    board.settle()

    board.note("an executed write with bit 0 set takes the writer's addresses")
    transact(DAQ, 2, [(EVENT_DESTINATION, 1)])
    board.settle()
    board.event(event_words(next(events), 20))
    board.settle()
    transact(MONITOR, 1, [(0x0028, 0), (0x002C, 0), (0x00B8, 0), (0x00BC, 0)])
    board.event(event_words(next(events), 1))
    board.settle()

    board.note("a client polls while events stream to the destination")
    for number in range(6):
        board.event(event_words(next(events), 40 + 50 * number))
        board.request(Request(MONITOR, following(MONITOR), 1, [(0x00A4, 0), (0x00A8, 0), (0x00B4, 0)]))
        board.wait(300)
        board.check_destination()
    board.settle()

    board.note("another port of the same host, another MAC, and bit 0 clear")
    transact(DAQ_OTHER_PORT, 2, [(EVENT_DESTINATION, 3)])
    board.settle()
    board.event(event_words(next(events), 12))
    board.settle()
    transact(MONITOR, 2, [(EVENT_DESTINATION, 2)])
    board.settle()
    board.event(event_words(next(events), 12))
    board.settle()
    transact(MONITOR, 2, [(EVENT_DESTINATION, 1)], mac=SECOND_NIC)
    board.settle()
    board.event(event_words(next(events), 12))
    transact(DAQ_OTHER_PORT, 2, [(EVENT_DESTINATION, 3)], seq=newest(DAQ_OTHER_PORT))
    board.settle()
    board.event(event_words(next(events), 12))
    transact(DAQ, 2, [(0x0100, 5), (EVENT_DESTINATION, 1), (0xE0000000, 1)])
    board.settle()
    board.event(event_words(next(events), 12))
    board.settle()

    board.note("queue of four: the engine held, ARP, echo and events still served")
    board.stall()
    board.request(Request(DAQ, following(DAQ), 1, [(0x0104, 0)]))
    board.wait_accesses()
    board.arp_request(MONITOR)
    board.wait(200)
    board.ping(MONITOR, 200, 7)
    board.event(event_words(next(events), 30))
    board.wait_frames()
    board.line("# judged when taken: the second copy is a repeat of the first")
    board.request(Request(DAQ, following(DAQ), 2, [(0x0108, 0x33)]), gap=12)
    board.request(Request(DAQ, following(DAQ), 2, [(0x0108, 0x44)]), gap=12)
    board.request(Request(DAQ, following(DAQ, 2), 1, [(0x0108, 0)]), gap=12)
    board.wait(200)
    board.request(Request(MONITOR, following(MONITOR), 1, [(0x0040, 0)]))
    board.malformed(MONITOR, struct.pack("!HBB", 3, 0, 1))
    board.malformed(MONITOR, struct.pack("!HBB", 4, 1, 4) + bytes(8))
    board.wait(400)
    board.arp_request(CONSOLE)
    board.event(event_words(next(events), 5))
    board.wait_frames()
    board.line("# the slot of the held request frees while this request is parsed")
    board.request(Request(CONSOLE, 0, 1, [(0x0000, 0)] * 120), freed_while_parsed=True)
    board.release()
    board.settle()

    board.note("every source in the queue, served in arrival order")
    board.stall()
    board.request(Request(MONITOR, following(MONITOR), 1, [(0x0000, 0)]))
    board.wait_accesses()
    board.request(Request(CONSOLE, 0, 1, [(0x0044, 0)]), gap=12)
    board.request(Request(DAQ_OTHER_PORT, following(DAQ_OTHER_PORT), 1, [(0x0040, 0)]), gap=12)
    board.request(Request(DAQ, following(DAQ), 1, [(0x0048, 0)]), gap=12)
    board.wait(200)
    board.line("# the next request is held again, so exactly one slot is free")
    board.release(keep=True)
    board.wait_frames()
    board.wait_accesses()
    board.request(Request(MONITOR, following(MONITOR), 1, [(0x0040, 0)]))
    board.request(Request(MONITOR, following(MONITOR, 1), 1, [(0x0044, 0)]), gap=12)
    board.wait(400)
    board.release()
    board.settle()
    transact(MONITOR, 1, [(0x0044, 0)], seq=newest(MONITOR))
    board.settle()

    board.note("page load: a burst finds the queue full, the switch behind it is refused")
    board.stall()
    first = following(DAQ)
    bursts = [Request(DAQ, first + k, 3, (0x18000 + 0x400 * k, [0x2000 * k + w for w in range(255)]))
              for k in range(5)]
    board.request(bursts[0])
    board.wait_accesses()
    for burst in bursts[1:]:
        board.request(burst, gap=12)
    board.wait(400)
    board.release()
    board.settle()
    switch = Request(DAQ, first + 5, 2, [(0x0400, 0x10000 | 2000)])
    board.transact(switch)
    board.transact(Request(DAQ, bursts[4].seq, 3, bursts[4].entries))
    board.transact(switch)
    board.settle()

    board.note("RXC stops during a request while two wait; the queue, table and destination stay")
    board.stall()
    board.request(Request(DAQ, following(DAQ), 1, [(0x010C, 0)]))
    board.wait_accesses()
    board.request(Request(MONITOR, following(MONITOR), 1, [(0x0040, 0)]), gap=12)
    kept = following(DAQ)
    board.request(Request(DAQ, kept, 1, [(0x0044, 0)]), gap=12)
    board.wait(200)
    board.rx_loss(Request(CONSOLE, 1, 1, [(0x0000, 0)] * 20), 60, 3000)
    board.release()
    board.settle()
    transact(DAQ, 1, [(0x0044, 0)], seq=kept)
    board.event(event_words(next(events), 10))
    board.settle()
    board.line("# no slot was lost: four are taken again and a fifth request is dropped")
    board.stall()
    board.request(Request(DAQ, following(DAQ), 1, [(0x0110, 0)]))
    board.wait_accesses()
    board.request(Request(MONITOR, following(MONITOR), 1, [(0x0040, 0)]), gap=12)
    board.request(Request(DAQ_OTHER_PORT, following(DAQ_OTHER_PORT), 1, [(0x0040, 0)]), gap=12)
    board.request(Request(DAQ, following(DAQ), 1, [(0x0040, 0)]), gap=12)
    board.request(Request(MONITOR, following(MONITOR, 1), 1, [(0x0040, 0)]), gap=12)
    board.wait(400)
    board.release()
    board.settle()

    board.note("reset_sys with requests queued and an access held")
    board.stall()
    board.request(Request(DAQ, following(DAQ), 1, [(0x0114, 0)]))
    board.wait_accesses()
    board.request(Request(MONITOR, following(MONITOR), 1, [(0x0040, 0)]), gap=12)
    board.request(Request(DAQ, following(DAQ), 1, [(0x0044, 0)]), gap=12)
    board.wait(200)
    board.sysreset()
    board.release_stale()
    board.check_destination_zero()
    board.idle()
    board.check_counters()
    board.event(event_words(next(events), 6))
    board.transact(Request(DAQ, 5, 1, [(0x0000, 0)]), gap=0)
    transact(DAQ, 1, [(0x0000, 0)], seq=0)
    transact(DAQ, 1, [(0x0000, 0)], seq=0)
    board.event(event_words(next(events), 6))
    board.settle()

    board.note("a fifth source takes the entry executed longest ago")
    for client in (MONITOR, DAQ_OTHER_PORT, CONSOLE):
        transact(client, 1, [(0x0000, 0)], seq=0)
    transact(DAQ, 1, [(0x0040, 0)])
    transact(MONITOR, 1, [(0x0000, 0)], seq=9)
    transact(MONITOR, 1, [(0x0000, 0)], seq=0)
    transact(SPARE, 1, [(0x0000, 0)], seq=0)
    transact(MONITOR, 1, [(0x0000, 0)], seq=1)
    transact(DAQ_OTHER_PORT, 1, [(0x0000, 0)], seq=1)
    transact(MONITOR, 1, [(0x0000, 0)], seq=0)
    transact(CONSOLE, 1, [(0x0000, 0)], seq=1)
    transact(DAQ, 1, [(0x0000, 0)])
    transact(SPARE, 1, [(0x0000, 0)])
    board.settle()

    board.note("model counterexample H1: a resent seq 0 behind seq 1 is a restart")
    host_a = Client("host-a", "AA0000000020", [192, 168, 1, 20], 45000)
    host_b = Client("host-b", "AA0000000021", [192, 168, 1, 21], 45001)
    transact(CONSOLE, 2, [(0x0200, 5)])
    board.stall()
    board.request(Request(host_a, 0, 1, [(0x0000, 0)]))
    board.wait_accesses()
    board.request(Request(host_a, 1, 1, [(0x0200, 0)]), gap=12)
    board.request(Request(host_a, 0, 1, [(0x0000, 0)]), gap=12)
    board.wait(200)
    board.release()
    board.settle()
    transact(CONSOLE, 2, [(0x0200, 6)])
    transact(host_a, 1, [(0x0200, 0)], seq=1)
    board.settle()

    board.note("model counterexample H2: a new process on the port of a host with requests queued")
    board.stall()
    board.request(Request(host_b, following(host_b), 1, [(0x0000, 0)]))
    board.wait_accesses()
    board.request(Request(host_a, 0, 1, [(0x0000, 0)]), gap=12)
    board.request(Request(host_a, 0, 1, [(0x0000, 0)]), gap=12)
    board.request(Request(host_a, 1, 2, [(0x0024, 1000000)]), gap=12)
    board.request(Request(host_a, 0, 1, [(0x0000, 0)]), gap=12)
    board.wait(200)
    board.release(keep=True)
    board.wait_frames()
    board.wait_accesses()
    board.request(Request(host_a, 1, 2, [(0x0024, 2000000)]))
    board.wait(200)
    board.release()
    board.settle()
    transact(host_a, 1, [(0x0024, 0)], seq=2)
    board.settle()

    board.note("model counterexample H2, second form: a stale reply, two lost requests, a gap")
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_a, 2, [(0x0024, 1000000)], seq=1)
    transact(host_a, 1, [(0x0024, 0)], seq=2)
    transact(host_a, 2, [(0x0024, 2000000)], seq=1)
    board.settle()

    board.note("model counterexamples E1 to E5")
    transact(CONSOLE, 2, [(0x0200, 7)])
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_a, 1, [(0x0200, 0)], seq=1)
    transact(host_a, 1, [(0x0200, 0)], seq=1)
    transact(CONSOLE, 2, [(0x0200, 8)])
    board.stall()
    board.request(Request(host_b, following(host_b), 1, [(0x0000, 0)]))
    board.wait_accesses()
    board.request(Request(host_a, 0, 1, [(0x0200, 0)]), gap=12)
    board.request(Request(host_a, 0, 1, [(0x0200, 0)]), gap=12)
    board.wait(200)
    board.release()
    board.settle()
    transact(host_a, 1, [(0x0200, 0)], seq=0)
    transact(host_a, 1, [(0x0000, 0)], seq=1)
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_a, 1, [(0x0024, 0)], seq=2)
    transact(host_a, 1, [(0x0000, 0)], seq=1)
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_b, 1, [(0x0004, 0)], seq=0)
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_b, 1, [(0x0004, 0)], seq=0)
    board.settle()

    board.note("model counterexample S1: a forgotten source's seq-0 copy runs again")
    others = [Client("host-%s" % name, "AA00000000%02X" % (0x22 + index), [192, 168, 1, 22 + index], 45002 + index)
              for index, name in enumerate("cdef")]
    transact(host_a, 1, [(0x0000, 0)], seq=1)
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    for client in others:
        transact(client, 1, [(0x0000, 0)], seq=0)
    transact(host_a, 1, [(0x0000, 0)], seq=1)
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    transact(host_a, 1, [(0x0000, 0)], seq=1)
    board.settle()

    board.note("model counterexample S2: a loss inside a window is recovered from status 3")
    transact(host_a, 1, [(0x0000, 0)], seq=0)
    board.stall()
    board.request(Request(host_b, following(host_b), 1, [(0x0000, 0)]))
    board.wait_accesses()
    for client in others[:3]:
        board.request(Request(client, following(client), 1, [(0x0040, 0)]), gap=12)
    window = [Request(host_a, 1 + k, 3, (0x18800 + 0x400 * k, [0x3000 * k + w for w in range(200)]))
              for k in range(2)]
    for burst in window:
        board.request(burst, gap=12)
    board.wait(400)
    board.release()
    board.settle()
    for _ in range(2):
        board.transact(window[1])
    for burst in window:
        board.transact(burst)
    board.settle()

    # Batches of up to four requests hold at most four slots, so none is dropped whatever the
    # timing; the first one executed holds its access until the batch is released.
    board.note("random requests of five sources: lost ones, repeats, older seqs and restarts")
    rng = random.Random(21)
    clients = [DAQ, MONITOR, DAQ_OTHER_PORT, CONSOLE, SPARE]
    host = {client.name: following(client) for client in clients}
    for step in range(60):
        batch = rng.choice([1, 1, 2, 3, 4])
        if batch > 1:
            board.stall()
        for _ in range(batch):
            client = rng.choice(clients)
            kind = rng.random()
            if kind < 0.1:
                host[client.name] = following(client)
            if kind < 0.55:
                seq = host[client.name]
            elif kind < 0.65:
                seq = host[client.name] + 1
            elif kind < 0.8:
                seq = host[client.name] - 1
            elif kind < 0.9:
                seq = host[client.name] - 2 - rng.randrange(3)
            else:
                seq = 0
            seq &= 0xFFFF
            host[client.name] = (seq + 1) & 0xFFFF
            if rng.random() < 0.5:
                entries = [(rng.choice([0x0000, 0x0040, 0x0104, 0x0204, 0x0300 + 4 * rng.randrange(9)]), 0)
                           for _ in range(rng.randrange(1, 5))]
                board.request(Request(client, seq, 1, entries), gap=12)
            else:
                entries = [(0x0100 + 4 * rng.randrange(16), rng.getrandbits(32)) for _ in range(rng.randrange(1, 4))]
                board.request(Request(client, seq, 2, entries), gap=12)
        if batch > 1:
            board.wait(300)
            board.end_batch()
        board.wait_frames()
        board.idle(100)
        if step % 10 == 9:
            board.settle()
    board.settle()
    return board


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--plant", choices=sorted(PLANTS))
    arguments = parser.parse_args()
    board = build(arguments.plant)
    with open(arguments.output, "w") as output:
        output.write("# Written by tb/unit/eth/request_vectors.py%s\n"
                     % (" --plant " + arguments.plant if arguments.plant else ""))
        output.write("\n".join(board.lines) + "\n")
    print("request_vectors: %d lines, %d frames expected, %d bus accesses%s"
          % (len(board.lines), board.frames_sent, board.accesses,
             ", planted: " + PLANTS[arguments.plant] if arguments.plant else ""))


if __name__ == "__main__":
    main()
