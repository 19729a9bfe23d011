#!/usr/bin/env python3
"""Ethernet unit bench script: frames to send, replies expected byte for byte, counters."""

import struct
import sys
import zlib

OUR_MAC = bytes.fromhex("02004B524D50")
OUR_IP = bytes([192, 168, 1, 100])
HOST_MAC = bytes.fromhex("AA0000000001")
HOST_IP = bytes([192, 168, 1, 10])
OTHER_MAC = bytes.fromhex("AA0000000099")
BROADCAST = b"\xff" * 6
REGISTER_PORT = 0x4B52
EVENT_PORT = 0x4B45
HOST_PORT = 40000

COUNTERS = ["RX_GOOD", "RX_BAD_FCS", "RX_RUNT", "RX_OTHER", "RX_OVERFLOW", "TX_FRAMES",
            "UDP_BAD", "EVENTS_SENT", "EVENTS_NOWHERE", "ARP_ICMP", "QUEUE_FULL", "REQUESTS_REFUSED"]
EVENT_DESTINATION = 0x0028


def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def wire(frame, pad=True, good_fcs=True):
    """Preamble, SFD, frame padded to 60 bytes, FCS."""
    if pad and len(frame) < 60:
        frame = frame + bytes(60 - len(frame))
    fcs = zlib.crc32(frame) & 0xFFFFFFFF
    if not good_fcs:
        fcs ^= 0x00010000
    return b"\x55" * 7 + b"\xd5" + frame + struct.pack("<I", fcs)


def ethernet(destination, source, ethertype, payload):
    return destination + source + struct.pack("!H", ethertype) + payload


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack("!HHBBH", 1, 0x0800, 6, 4, operation) + sender_mac + sender_ip \
        + target_mac + target_ip


def ipv4(source, destination, protocol, payload, identification=0, flags=0x4000,
         options=b"", ttl=64, bad_checksum=False):
    words = (20 + len(options)) // 4
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | words, 0, 20 + len(options) + len(payload),
                         identification, flags, ttl, protocol, 0, source, destination) + options
    value = checksum(header)
    if bad_checksum:
        value ^= 0x0100
    header = header[:10] + struct.pack("!H", value) + header[12:]
    return header + payload


def icmp_echo(kind, identifier, sequence, data):
    message = struct.pack("!BBHHH", kind, 0, 0, identifier, sequence) + data
    return message[:2] + struct.pack("!H", checksum(message)) + message[4:]


def udp(source_port, destination_port, payload, checksum_value=0):
    return struct.pack("!HHHH", source_port, destination_port, 8 + len(payload),
                       checksum_value) + payload


class Bus:
    """Mirror of the bench's stub register slave."""

    def __init__(self):
        self.memory = {}
        self.accesses = 0

    @staticmethod
    def status(address):
        top = address >> 28
        return 2 if top == 0xE else 1 if top == 0xC else 0

    def access(self, write, address, data):
        self.accesses += 1
        status = self.status(address)
        if status:
            return 0 if not write else data, status
        if write:
            self.memory[address] = data
            return data, 0
        return self.memory.get(address, address ^ 0x5A5A5A5A), 0


class Script:
    def __init__(self):
        self.lines = []
        self.counts = dict.fromkeys(COUNTERS, 0)
        self.arp_sent = 0
        self.icmp_sent = 0
        self.bus = Bus()
        self.destination = None
        self.last_reply = None

    def note(self, text):
        self.lines.append("# " + text)
        self.lines.append("note " + text.replace(" ", "_"))

    def send(self, data, gap=16, error_at=-1):
        self.lines.append("send %d %d %s" % (gap, error_at, data.hex()))

    def expect(self, frame):
        if len(frame) < 60:
            frame = frame + bytes(60 - len(frame))
        self.counts["TX_FRAMES"] += 1
        self.lines.append("expect " + wire(frame, pad=False).hex())

    def wait(self, cycles):
        self.lines.append("wait %d" % cycles)

    def check_counters(self):
        self.counts["ARP_ICMP"] = (self.icmp_sent << 16) | self.arp_sent
        self.lines.append("counters " + " ".join("%08x" % self.counts[name] for name in COUNTERS))
        self.lines.append("accesses %d" % self.bus.accesses)

    # Frames from the host, with the replies they earn
    def arp_request(self, target_ip=OUR_IP, answered=True, gap=16):
        frame = ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), target_ip))
        self.send(wire(frame), gap)
        self.counts["RX_GOOD"] += 1
        if answered:
            self.arp_sent += 1
            self.expect(ethernet(HOST_MAC, OUR_MAC, 0x0806,
                                 arp(2, OUR_MAC, OUR_IP, HOST_MAC, HOST_IP)))
        else:
            self.counts["RX_OTHER"] += 1

    def ping(self, size, sequence=1, destination_mac=OUR_MAC, answered=True, gap=16):
        data = bytes((sequence + i * 7) & 0xFF for i in range(size))
        request = icmp_echo(8, 0x1234, sequence, data)
        frame = ethernet(destination_mac, HOST_MAC, 0x0800, ipv4(HOST_IP, OUR_IP, 1, request,
                                                                   identification=sequence))
        self.send(wire(frame), gap)
        if destination_mac != OUR_MAC and destination_mac != BROADCAST:
            self.counts["RX_OTHER"] += 1
            return
        self.counts["RX_GOOD"] += 1
        if not answered:
            self.counts["RX_OTHER"] += 1
            return
        self.icmp_sent += 1
        reply = icmp_echo(0, 0x1234, sequence, data)
        self.expect(ethernet(HOST_MAC, OUR_MAC, 0x0800, ipv4(OUR_IP, HOST_IP, 1, reply)))

    def raw_ip(self, payload_ip, counted="RX_OTHER"):
        frame = ethernet(OUR_MAC, HOST_MAC, 0x0800, payload_ip)
        self.send(wire(frame))
        self.counts["RX_GOOD"] += 1
        self.counts[counted] += 1

    def register_frame(self, payload, port=HOST_PORT):
        return ethernet(OUR_MAC, HOST_MAC, 0x0800,
                        ipv4(HOST_IP, OUR_IP, 17, udp(port, REGISTER_PORT, payload)))

    def register_reply(self, seq, count, op, entries, port=HOST_PORT):
        payload = struct.pack("!HBB", seq, count, op | 0x80)
        for entry in entries:
            payload += struct.pack("!III", *entry)
        frame = ethernet(HOST_MAC, OUR_MAC, 0x0800,
                         ipv4(OUR_IP, HOST_IP, 17, udp(REGISTER_PORT, port, payload)))
        self.last_reply = frame
        return frame

    def register_request(self, seq, op, entries, port=HOST_PORT, answered=True, gap=16):
        """op 1/2: entries of (address, data); op 3: (address, [words])."""
        if op == 3:
            address, words = entries
            payload = struct.pack("!HBBI", seq, len(words), op, address) \
                + b"".join(struct.pack("!I", word) for word in words)
        else:
            payload = struct.pack("!HBB", seq, len(entries), op) \
                + b"".join(struct.pack("!II", a, d) for a, d in entries)
        self.send(wire(self.register_frame(payload, port)), gap)
        self.counts["RX_GOOD"] += 1
        if not answered:
            self.counts["UDP_BAD"] += 1
            return None
        if op == 3:
            performed, failed = 0, 0
            for k, word in enumerate(words):
                _, status = self.bus.access(True, address + 4 * k, word)
                if status:
                    failed = status
                    break
                performed += 1
            reply = self.register_reply(seq, len(words), op, [(address, performed, failed)], port)
        else:
            results = []
            for entry_address, data in entries:
                value, status = self.bus.access(op == 2, entry_address, data)
                results.append((entry_address, value, status))
                if op == 2 and entry_address == EVENT_DESTINATION and status == 0:
                    self.destination = port if data & 1 else None
            reply = self.register_reply(seq, len(entries), op, results, port)
        return reply

    def bad_request(self, payload):
        self.send(wire(self.register_frame(payload)))
        self.counts["RX_GOOD"] += 1
        self.counts["UDP_BAD"] += 1

    def event(self, words, counted=True):
        self.lines.append("event " + " ".join("%08x" % word for word in words))
        if self.destination is None:
            self.counts["EVENTS_NOWHERE"] += 1
            return
        self.counts["EVENTS_SENT"] += 1
        payload = b"".join(struct.pack("!I", word) for word in words)
        self.expect(ethernet(HOST_MAC, OUR_MAC, 0x0800,
                             ipv4(OUR_IP, HOST_IP, 17, udp(EVENT_PORT, self.destination, payload))))


def event_words(number, length):
    words = [0x4B455654, number, 0x07020000 | (1024 + number), 0]
    words += [(number * 0x01000193 + k * 0x9E3779B1) & 0xFFFFFFFF for k in range(length - 4)]
    return words[:length]


def build():
    script = Script()

    script.note("event before any register request is discarded")
    script.event(event_words(0, 204))
    script.wait(2000)

    script.note("ARP for our IP and for another")
    script.arp_request()
    script.wait(400)
    script.arp_request(target_ip=bytes([192, 168, 1, 7]), answered=False)
    script.wait(400)

    script.note("pings of 56, 0, 1472 and 37 data bytes")
    script.ping(56, sequence=1)
    script.wait(600)
    script.ping(0, sequence=2)
    script.wait(600)
    script.ping(1472, sequence=3)
    script.wait(3600)
    script.ping(37, sequence=4)
    script.wait(600)
    script.check_counters()

    script.note("register read, write, read back")
    reply = script.register_request(0, 1, [(0x0000, 0)])
    script.expect(reply)
    script.wait(1200)
    reply = script.register_request(1, 1, [(0x0000, 0), (0x0040, 0), (0x1234, 0)])
    script.expect(reply)
    script.wait(1200)
    reply = script.register_request(2, 2, [(0x0100, 0x11111111), (0x0104, 0xCAFEF00D),
                                           (0xE0000000, 5), (0xC0000010, 6)])
    script.expect(reply)
    script.wait(1200)
    reply = script.register_request(3, 1, [(0x0104, 0), (0x0100, 0), (0xE0000004, 0)])
    script.expect(reply)
    script.wait(1200)

    script.note("burst write, whole and cut by a refused word")
    reply = script.register_request(4, 3, (0x10000, [0x100 + k for k in range(5)]))
    script.expect(reply)
    script.wait(1200)
    reply = script.register_request(5, 3, (0xDFFFFFF8, [1, 2, 3, 4]))
    script.expect(reply)
    script.wait(30000)
    reply = script.register_request(6, 1, [(0x10000 + 4 * k, 0) for k in range(5)])
    script.expect(reply)
    script.wait(1200)

    script.note("retry of seq 6 gets the stored reply without a bus access")
    frame = script.register_frame(struct.pack("!HBB", 6, 5, 1)
                                  + b"".join(struct.pack("!II", 0x10000 + 4 * k, 0) for k in range(5)))
    script.send(wire(frame))
    script.counts["RX_GOOD"] += 1
    script.expect(reply)
    script.wait(1200)
    script.check_counters()

    script.note("malformed register requests")
    script.bad_request(struct.pack("!HBB", 7, 0, 1))
    script.bad_request(struct.pack("!HBB", 8, 121, 1) + bytes(8 * 121))
    script.bad_request(struct.pack("!HBB", 9, 2, 1) + bytes(8 * 3))
    script.bad_request(struct.pack("!HBB", 10, 1, 4) + bytes(8))
    script.bad_request(struct.pack("!HBBI", 11, 2, 3, 0x100) + bytes(4 * 3))
    script.wait(1500)
    script.check_counters()

    script.note("bad FCS, RX_ER, runt, other MAC")
    frame = ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), OUR_IP))
    script.send(wire(frame, good_fcs=False))
    script.counts["RX_BAD_FCS"] += 1
    script.send(wire(frame), error_at=30)
    script.counts["RX_BAD_FCS"] += 1
    script.send(wire(frame[:40], pad=False))
    script.counts["RX_RUNT"] += 1
    script.ping(56, sequence=20, destination_mac=OTHER_MAC)
    script.wait(1000)
    script.check_counters()

    script.note("IPv4 with options, fragment, TCP, other port, bad header checksum, other IP, cut short")
    message = icmp_echo(8, 1, 1, bytes(16))
    script.raw_ip(ipv4(HOST_IP, OUR_IP, 1, message, options=b"\x01\x01\x01\x00"))
    script.raw_ip(ipv4(HOST_IP, OUR_IP, 1, message, flags=0x2000))
    script.raw_ip(ipv4(HOST_IP, OUR_IP, 6, bytes(20)))
    script.raw_ip(ipv4(HOST_IP, OUR_IP, 17, udp(HOST_PORT, 53, bytes(12))))
    script.raw_ip(ipv4(HOST_IP, OUR_IP, 1, message, bad_checksum=True))
    script.raw_ip(ipv4(HOST_IP, bytes([192, 168, 1, 101]), 1, message))
    packet = ipv4(HOST_IP, OUR_IP, 1, message)
    header = packet[:2] + struct.pack("!H", len(packet) + 10) + packet[4:10] + b"\x00\x00" + packet[12:20]
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    script.raw_ip(header + packet[20:])
    script.wait(1000)
    script.check_counters()

    script.note("late register answer while ARP, ping and a second request arrive")
    reply = script.register_request(7, 1, [(0xD0000000, 0), (0x0008, 0)])
    script.wait(300)
    script.arp_request()
    script.wait(300)
    script.ping(100, sequence=31)
    script.wait(300)
    queued = script.register_request(8, 1, [(0x0000, 0)])
    script.expect(reply)
    script.expect(queued)
    script.wait(40000)
    script.check_counters()

    script.note("ARP, ping and register request back to back")
    script.arp_request(gap=12)
    script.ping(64, sequence=40, gap=12)
    reply = script.register_request(9, 1, [(0x0200, 0)], gap=12)
    script.expect(reply)
    script.wait(3000)

    script.note("a second ping and a second ARP request while their replies wait are dropped")
    script.ping(1000, sequence=42)
    script.ping(16, sequence=43, gap=12, answered=False)
    script.arp_request(gap=12)
    script.arp_request(gap=12, answered=False)
    script.wait(2500)
    script.check_counters()

    script.note("events go to the writer of EVENT_DESTINATION")
    reply = script.register_request(10, 2, [(EVENT_DESTINATION, 1)])
    script.expect(reply)
    script.wait(1200)

    script.note("events of 204, 1 and 368 words")
    script.event(event_words(1, 204))
    script.wait(2000)
    script.event(event_words(2, 1))
    script.wait(500)
    script.event(event_words(3, 368))
    script.wait(3500)
    script.check_counters()

    script.note("frame longer than the receive FIFO")
    payload = bytes(range(256)) * 8
    frame = ethernet(OUR_MAC, HOST_MAC, 0x88B5, payload[:2100 - 14])
    script.send(wire(frame))
    script.counts["RX_OVERFLOW"] += 1
    script.wait(3000)
    script.arp_request()
    script.wait(1000)
    script.check_counters()

    script.note("RXC stops for 3 us in mid-frame, then traffic resumes")
    frame = ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, bytes(6), OUR_IP))
    script.lines.append("cut 30 3000 " + wire(frame).hex())
    script.counts["RX_BAD_FCS"] += 1
    script.lines.append("present")
    script.arp_request(gap=0)
    script.wait(1000)
    script.ping(32, sequence=50)
    script.wait(1000)
    script.check_counters()

    script.note("reset_sys while a request waits for a late answer, then traffic at once")
    script.register_request(11, 1, [(0xD0000000, 0)], answered=True)
    script.wait(500)
    script.lines.append("sysreset 20")
    script.counts = dict.fromkeys(COUNTERS, 0)
    script.arp_sent = script.icmp_sent = 0
    script.destination = None
    script.event(event_words(9, 20))
    script.lines.append("present")
    script.wait(20)
    script.check_counters()
    script.arp_request(gap=0)
    script.wait(400)
    reply = script.register_request(0, 1, [(0x0000, 0)])
    script.expect(reply)
    script.wait(1000)
    script.event(event_words(10, 8))
    script.wait(500)
    script.check_counters()
    reply = script.register_request(1, 2, [(EVENT_DESTINATION, 1)])
    script.expect(reply)
    script.wait(1000)
    script.event(event_words(11, 8))
    script.wait(500)
    script.check_counters()
    return script


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eth_vectors.py OUTPUT")
    script = build()
    with open(sys.argv[1], "w") as output:
        output.write("# Written by tb/unit/eth/eth_vectors.py\n")
        output.write("\n".join(script.lines) + "\n")
    print("eth_vectors: %d lines, %d frames expected" % (len(script.lines), sum(line.startswith("expect") for line in script.lines)))


if __name__ == "__main__":
    main()
