#!/usr/bin/env python3
"""Frames and expected replies for the management port testbench."""

import argparse
import struct
import sys
import zlib

UNIT_MAC = bytes.fromhex("024B44424601")
UNIT_IP = bytes([192, 168, 10, 2])
UNIT_PORT = 5005
BROADCAST = b"\xff" * 6

HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 10, 1])
HOST_PORT = 41000

SHELL_ID = 0x44420100
SHELL_BUILD = 0x00000106
CORE_BUILD = 0x00120641

OK, BUSY, BADADDR, REFUSED = 0, 1, 2, 3

# Command codes, shared with tb_mgmt.sv
SEND, EXPECT, QUIET, CORE_BUSY, RESET, EVENTS, STATUS, SEND_ERROR = 1, 2, 3, 4, 5, 6, 7, 8
PULSES, TX_ENABLE, RESET_AFTER_REQUESTS, RESET_IN_REPLY = 9, 10, 11, 12
CORE_BUSY_AFTER_REQUESTS, CORE_RELEASE_AT_REQUEST, LINK_RESET_EVENTS, END = 13, 14, 15, 0xFF


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def ethernet(destination, source, ethertype, payload):
    frame = destination + source + struct.pack(">H", ethertype) + payload
    frame += bytes(max(0, 60 - len(frame)))
    return frame + fcs(frame)


def ip_checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(source, destination, payload, identification=0, flags=0x4000, checksum=None):
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification, flags,
                         64, 17, 0, source, destination)
    value = ip_checksum(header) if checksum is None else checksum
    return header[:10] + struct.pack(">H", value) + header[12:] + payload


def udp(source_port, destination_port, payload):
    return struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack(">HHBBH", 1, 0x0800, 6, 4, operation) + sender_mac + sender_ip + target_mac + target_ip


class Unit:
    """Register model of the shell and of the testbench core."""

    def __init__(self):
        self.core_registers = {}
        self.core_memory = {}
        self.status = 0
        self.counters = [0] * 5
        self.tx_enable = 1
        self.core_busy = False
        self.identification = 0

    def reset(self):
        self.counters = [0] * 5
        self.tx_enable = 1
        self.identification = 0

    def access(self, write, address, value):
        if address >> 20:
            return BADADDR, 0
        if address < 0x1000:
            return self.shell(write, address, value)
        if self.core_busy:
            return BUSY, 0
        if address == 0x01001:
            return (REFUSED, 0) if write else (OK, CORE_BUILD)
        if 0x01000 <= address < 0x01100:
            store = self.core_registers
        elif 0x10000 <= address < 0x11000:
            store = self.core_memory
        else:
            return BADADDR, 0
        if write:
            store[address] = value
            return OK, 0
        return OK, store.get(address, 0)

    def shell(self, write, address, value):
        if address == 0:
            return (BADADDR, 0) if write else (OK, SHELL_ID)
        if address == 1:
            return (BADADDR, 0) if write else (OK, SHELL_BUILD)
        if address == 2:
            if write:
                self.tx_enable = (value >> 8) & 1
                return OK, 0
            return OK, self.tx_enable << 8
        if address == 3:
            return (BADADDR, 0) if write else (OK, self.status)
        if 0x10 <= address < 0x15:
            if write:
                self.counters[address - 0x10] = 0
                return OK, 0
            return OK, self.counters[address - 0x10]
        return BADADDR, 0

    def request(self, write, address, count, data):
        status, failed, words = OK, 0, []
        for index in range(count):
            result, value = self.access(write, address + index, data[index] if write else 0)
            if result != OK:
                status, failed = result, index
                break
            words.append(value)
        if not write:
            words += [0] * (count - len(words))
        return (failed << 16) | status, words


class Script:
    def __init__(self):
        self.words = []
        self.unit = Unit()
        self.expected_replies = 0

    def command(self, code, argument=0, payload=()):
        self.words.append((code << 24) | (argument & 0xFFFFFF))
        self.words.extend(payload)

    def send(self, frame, error=False, preamble=7):
        wire = b"\x55" * preamble + b"\xd5" + frame
        self.command(SEND_ERROR if error else SEND, len(wire), wire)

    def expect(self, frame):
        self.command(EXPECT, len(frame), frame)
        self.expected_replies += 1

    def quiet(self, microseconds):
        self.command(QUIET, microseconds)

    # Host side helpers
    def request_frame(self, operation, tag, count, address, data=(), host=(HOST_MAC, HOST_IP, HOST_PORT),
                      destination_mac=UNIT_MAC, destination_ip=UNIT_IP, port=UNIT_PORT, checksum=None,
                      count_field=None):
        payload = struct.pack(">BBHI", operation, tag, count if count_field is None else count_field, address)
        payload += b"".join(struct.pack(">I", word) for word in data)
        packet = ipv4(host[1], destination_ip, udp(host[2], port, payload), identification=tag,
                      checksum=checksum)
        return ethernet(destination_mac, host[0], 0x0800, packet)

    def reply_frame(self, operation, tag, count, address, status, words, host):
        payload = struct.pack(">BBHII", 0x80 | operation, tag, count, address, status)
        payload += b"".join(struct.pack(">I", word) for word in words)
        packet = ipv4(UNIT_IP, host[1], udp(UNIT_PORT, host[2], payload),
                      identification=self.unit.identification)
        self.unit.identification = (self.unit.identification + 1) & 0xFFFF
        return ethernet(host[0], UNIT_MAC, 0x0800, packet)

    def transact(self, write, address, count, data=(), tag=0x5A, host=(HOST_MAC, HOST_IP, HOST_PORT), wait=True):
        operation = 2 if write else 1
        self.send(self.request_frame(operation, tag, count, address, data if write else (), host=host))
        status, words = self.unit.request(write, address, count, list(data))
        reply = self.reply_frame(operation, tag, count, address, status, [] if write else words, host)
        if wait:
            self.expect(reply)
        return reply

    def read(self, address, count=1, **options):
        return self.transact(False, address, count, **options)

    def write(self, address, data, **options):
        return self.transact(True, address, len(data), data, **options)

    def arp_request(self, target_ip, destination=BROADCAST, operation=1):
        self.send(ethernet(destination, HOST_MAC, 0x0806, arp(operation, HOST_MAC, HOST_IP, bytes(6), target_ip)))

    def arp_reply(self):
        self.expect(ethernet(HOST_MAC, UNIT_MAC, 0x0806, arp(2, UNIT_MAC, UNIT_IP, HOST_MAC, HOST_IP)))


def events_and_resets(s, pattern):
    unit = s.unit

    # Event counters
    for index, count in ((0, 3), (2, 1), (4, 7)):
        s.command(EVENTS, (index << 16) | count)
        unit.counters[index] += count
    s.quiet(2)
    s.read(0x00010, 5)
    s.write(0x00012, [0])
    s.read(0x00010, 5)

    # Core busy
    s.command(CORE_BUSY, 1)
    unit.core_busy = True
    s.read(0x01000)
    s.write(0x10000, [1, 2, 3])
    s.read(0x00000, 2)
    s.command(CORE_BUSY, 0)
    unit.core_busy = False
    s.read(0x10000, 3)

    # Core reset in the middle of a burst, the third word is never acknowledged
    s.command(CORE_BUSY_AFTER_REQUESTS, 3)
    s.send(s.request_frame(1, 0x41, 8, 0x10000))
    status, words = unit.request(False, 0x10000, 2, [])
    host = (HOST_MAC, HOST_IP, HOST_PORT)
    s.expect(s.reply_frame(1, 0x41, 8, 0x10000, (2 << 16) | BUSY, words + [0] * 6, host))
    s.quiet(3)

    # Accesses in the first core cycle after a core reset
    s.command(CORE_RELEASE_AT_REQUEST)
    s.write(0x01020, [0x55AA])
    s.command(CORE_RELEASE_AT_REQUEST)
    s.read(0x01020)

    # Events during a link reset are dropped, the one in the first cycle after it counts
    s.command(LINK_RESET_EVENTS, (1 << 8) | 6)
    unit.counters[1] += 1
    s.quiet(1)
    s.read(0x00011)

    # Control pulses and the transmit enable level
    s.write(0x00002, [0x006])
    s.command(PULSES, 0, [0x00010100])
    s.command(TX_ENABLE, 0)
    s.quiet(5)
    s.read(0x00002)
    s.write(0x00002, [0x100])
    s.command(TX_ENABLE, 1)

    # Management reset from CONTROL, acknowledged before it takes effect
    s.write(0x00002, [0x00A])
    s.command(PULSES, 0, [0x01000100])
    unit.reset()
    s.quiet(10)
    s.read(0x00002)
    s.read(0x00010, 5)

    # Reset while a request is being received
    s.command(RESET, (500 << 8) | 40)
    s.send(s.request_frame(2, 0x21, 256, 0x10400, pattern))
    unit.reset()
    s.quiet(20)
    s.read(0x10400, 2)

    # Reset in the middle of a burst, then in the middle of a reply
    s.command(RESET_AFTER_REQUESTS, 100)
    s.send(s.request_frame(1, 0x22, 256, 0x10000))
    unit.reset()
    s.quiet(40)
    s.command(RESET_IN_REPLY, 200)
    s.read(0x10000, 64, wait=False)
    unit.reset()
    s.quiet(40)

    # Request in the first cycle after a reset ends
    s.command(RESET, 40)
    unit.reset()
    s.read(0x00000, 2)
    s.command(RESET, 40)
    unit.reset()
    s.write(0x10000, [0xCAFE0001, 0xCAFE0002])
    s.read(0x10000, 2)

    # Short preamble
    s.send(s.request_frame(1, 0x31, 1, 0x00000), preamble=2)
    status, words = unit.request(False, 0, 1, [])
    s.expect(s.reply_frame(1, 0x31, 1, 0, status, words, (HOST_MAC, HOST_IP, HOST_PORT)))


def script():
    s = Script()
    unit = s.unit
    pattern = [(0x9E3779B9 * (n + 1)) & 0xFFFFFFFF for n in range(256)]

    # Status levels and first register reads
    s.command(STATUS, 0xA5)
    unit.status = 0xA5
    s.quiet(1)
    s.read(0x00000)
    s.read(0x00000, 4)

    # ARP
    s.arp_request(UNIT_IP)
    s.arp_reply()
    s.arp_request(UNIT_IP, destination=UNIT_MAC)
    s.arp_reply()
    s.arp_request(bytes([192, 168, 10, 3]))
    s.arp_request(UNIT_IP, operation=2)
    s.arp_request(UNIT_IP, destination=bytes.fromhex("024B44424602"))
    s.quiet(20)

    # Long bursts into the core
    s.write(0x10000, pattern)
    s.read(0x10000, 256)
    s.read(0x10080, 3)

    # Bursts that stop on a failing word
    s.write(0x010FE, pattern[:4])
    s.read(0x010FE, 4)
    s.write(0x01001, [1])
    s.read(0x01000, 3)
    s.read(0x00004)
    s.read(0x0000F, 3)
    s.write(0x00000, [0])
    s.write(0x00003, [0])
    s.read(0x100000)
    s.read(0x0FFFFF, 2)

    # Frames that must be dropped
    good = s.request_frame(1, 1, 1, 0)
    s.send(good[:-1] + bytes([good[-1] ^ 0x01]))
    s.send(good, error=True)
    s.send(s.request_frame(1, 2, 1, 0, destination_mac=bytes.fromhex("024B44424602")))
    s.send(s.request_frame(1, 3, 1, 0, destination_mac=BROADCAST))
    s.send(s.request_frame(1, 4, 1, 0, destination_ip=bytes([192, 168, 10, 3])))
    s.send(s.request_frame(1, 5, 1, 0, port=5006))
    s.send(s.request_frame(1, 6, 1, 0, checksum=0x1234))
    s.send(s.request_frame(1, 7, 1, 0, count_field=0))
    s.send(s.request_frame(1, 8, 1, 0, count_field=257))
    s.send(s.request_frame(3, 9, 1, 0))
    s.send(s.request_frame(2, 10, 4, 0x10000, pattern[:3], count_field=4))
    s.send(ethernet(UNIT_MAC, HOST_MAC, 0x86DD, bytes(40)))
    s.quiet(20)
    s.read(0x10000, 4)

    # Other hosts get their own reply addresses
    other = (bytes.fromhex("020000000077"), bytes([192, 168, 10, 77]), 40000)
    s.read(0x00000, 2, host=other, tag=0xC3)
    s.write(0x01010, [0x1, 0x0, 0x1], host=other, tag=0xC4)
    s.read(0x01010, 3)

    # Two requests queued back to back
    first = s.write(0x10800, pattern[16:32], tag=0x11, wait=False)
    second = s.read(0x10800, 16, tag=0x12, wait=False)
    s.expect(first)
    s.expect(second)

    events_and_resets(s, pattern)

    s.command(END)
    return s


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="command list for $readmemh")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one byte of the first expected reply, to show that the testbench fails")
    arguments = parser.parse_args()
    s = script()
    if arguments.corrupt:
        first = next(n for n, word in enumerate(s.words) if word >> 24 == EXPECT)
        s.words[first + 20] ^= 0x01
    with open(arguments.output, "w") as handle:
        for word in s.words:
            handle.write(f"{word:08x}\n")
    print(f"{len(s.words)} words, {s.expected_replies} replies expected", file=sys.stderr)


if __name__ == "__main__":
    main()
