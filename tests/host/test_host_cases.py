import struct

import pytest

import wire
from dbf_host import frames

CASES = wire.case_names()


def ends_of(parsed, to_unit):
    if to_unit:
        return frames.Addresses(unit_mac=parsed.destination, unit_ip=parsed.ip_destination,
                                unit_port=parsed.port_destination, host_mac=parsed.source,
                                host_ip=parsed.ip_source, host_port=parsed.port_source)
    return frames.Addresses(unit_mac=parsed.source, unit_ip=parsed.ip_source, unit_port=parsed.port_source,
                            host_mac=parsed.destination, host_ip=parsed.ip_destination,
                            host_port=parsed.port_destination)


def rebuilt_request(request):
    if request.op == frames.OP_READ:
        return frames.Request.read(request.sequence, request.address, request.count)
    return frames.Request.write(request.sequence, request.address, request.words)


# Requests of the case host
@pytest.mark.parametrize("case", CASES)
def test_requests_parse_and_rebuild(case):
    for exchange in wire.exchanges(case):
        parsed = frames.parse_frame(exchange.request)
        assert parsed.payload == wire.split_frame(exchange.request).payload
        assert (parsed.destination, parsed.ip_destination, parsed.port_destination) == \
            (wire.UNIT_MAC, wire.UNIT_IP, wire.UNIT_PORT)

        request = frames.Request.from_payload(parsed.payload)
        expected = exchange.asked
        assert (request.op, request.sequence, request.count, request.address, request.words) == \
            (expected.op, expected.sequence, expected.count, expected.address, expected.words)

        payload = rebuilt_request(request).payload()
        assert payload == parsed.payload
        frame = frames.build_frame(payload, ends_of(parsed, True), to_unit=True,
                                   identification=parsed.identification)
        assert frame == exchange.request, "%s at %d ns" % (case, exchange.time_ns)


# Replies the testbench expects
@pytest.mark.parametrize("case", CASES)
def test_replies_parse_and_rebuild(case):
    for exchange in wire.exchanges(case):
        where = "%s at %d ns" % (case, exchange.time_ns)
        sent = frames.parse_frame(exchange.request)
        parsed = frames.parse_frame(wire.fill(exchange.reply))
        assert (parsed.source, parsed.ip_source, parsed.port_source) == \
            (wire.UNIT_MAC, wire.UNIT_IP, wire.UNIT_PORT), where
        assert (parsed.destination, parsed.ip_destination, parsed.port_destination) == \
            (sent.source, sent.ip_source, sent.port_source), where

        reply = frames.Reply.from_payload(parsed.payload)
        asked, expected = exchange.asked, exchange.answered
        assert (reply.op, reply.sequence, reply.count, reply.address) == \
            (asked.op, asked.sequence, asked.count, asked.address), where
        assert (reply.status, reply.failed_index, reply.words) == \
            (expected.status, expected.index, expected.words), where
        assert reply.ok == (expected.status == wire.OK)
        if reply.op == frames.OP_READ:
            assert len(reply.words) == reply.count
            if not reply.ok:
                assert not any(reply.words[reply.failed_index:]), where

        rebuilt = frames.Reply(reply.op, reply.sequence, reply.address, reply.count, reply.status,
                               reply.failed_index, list(reply.words))
        frame = frames.build_frame(rebuilt.payload(), ends_of(parsed, False), to_unit=False,
                                   identification=parsed.identification)
        assert wire.matches(frame, exchange.reply), where


# What the cases hold
def kinds_of(exchange):
    asked, answered = exchange.asked, exchange.answered
    address, write = asked.address, asked.op == wire.WRITE
    kinds = {"write" if write else "read"}
    if asked.count > 1:
        kinds.add("write burst" if write else "read burst")
    if answered.status != wire.OK:
        kinds.add({wire.BUSY: "busy", wire.BAD_ADDRESS: "bad address", wire.REFUSED: "refused"}
                  [answered.status] + (" write" if write else " read"))
    if "x" in exchange.reply:
        kinds.add("free nibbles")
    if 0x10000 <= address < 0x20000:
        kinds.add("coefficient bank %d" % ((address >> 12) & 1))
    elif 0x20000 <= address < 0x30000:
        kinds.add("capture data")
    elif 0x01080 <= address < 0x01086 and write:
        kinds.add("bank complete")
    elif 0x01100 <= address < 0x01200:
        kinds.add("weight")
    elif 0x00020 <= address <= 0x00023:
        kinds.add(("capture control", "capture start", "capture status", "capture first")
                  [address - 0x00020])
    elif 0x00030 <= address < 0x00038:
        kinds.add("mdio")
    elif 0x00038 <= address < 0x00040:
        kinds.add("spi")
    return kinds


REQUIRED_KINDS = {
    "read", "write", "read burst", "write burst", "busy read", "busy write", "refused read",
    "refused write", "free nibbles", "coefficient bank 0", "coefficient bank 1", "bank complete",
    "weight", "capture control", "capture start", "capture status", "capture first", "capture data",
    "mdio", "spi",
}


def test_cases_hold_every_kind():
    seen = set()
    for case in CASES:
        for exchange in wire.exchanges(case):
            seen |= kinds_of(exchange)
    assert REQUIRED_KINDS <= seen, "no case holds %s" % sorted(REQUIRED_KINDS - seen)


def test_case_frames_are_well_formed():
    for case in CASES:
        for exchange in wire.exchanges(case):
            for frame in (exchange.request, wire.fill(exchange.reply)):
                fields = wire.split_frame(frame)
                assert fields.fcs == wire.fcs(fields.body)
                assert len(fields.body) >= 60 and wire.header_sum(fields.ip) == 0xFFFF
                assert struct.unpack("!H", fields.udp[6:8])[0] == 0
