import struct

import pytest

import wire
from dbf_host import frames, registers
from dbf_host.client import Client

# Payload examples of the Beamformer interface, section Management protocol
ID_REQUEST = bytes.fromhex("01 07 00 01 00 00 00 00")
ID_REPLY = bytes.fromhex("81 07 00 01 00 00 00 00 00 00 00 00 44 42 01 00")
GAIN_BUSY_REPLY = bytes.fromhex("82 08 00 01 00 00 10 0B 00 00 00 01")

# The interface gives only the reply of the GAIN[3] example, so its request is laid out from the
# request table: operation 2, sequence 8, one word at 0x0100B, data 0.
GAIN_REQUEST = bytes.fromhex("02 08 00 01 00 00 10 0B 00 00 00 00")


# Interface payload examples
def test_id_read_request():
    request = frames.Request.read(7, registers.address_of("ID"))
    assert request.payload() == ID_REQUEST

    parsed = frames.Request.from_payload(ID_REQUEST)
    assert (parsed.op, parsed.sequence, parsed.count, parsed.address, parsed.words) == \
        (frames.OP_READ, 7, 1, 0x00000, [])


def test_id_read_reply():
    reply = frames.Reply.from_payload(ID_REPLY)
    assert (reply.op, reply.sequence, reply.count, reply.address) == (frames.OP_READ, 7, 1, 0x00000)
    assert (reply.status, reply.failed_index, reply.ok) == (frames.STATUS_OK, 0, True)
    assert reply.words == [0x44420100]

    rebuilt = frames.Reply(frames.OP_READ, 7, 0x00000, 1, frames.STATUS_OK, 0, [0x44420100])
    assert rebuilt.payload() == ID_REPLY


def test_gain_write_request():
    request = frames.Request.write(8, registers.address_of("GAIN", 3), [0])
    assert request.payload() == GAIN_REQUEST

    parsed = frames.Request.from_payload(GAIN_REQUEST)
    assert (parsed.op, parsed.sequence, parsed.count, parsed.address, parsed.words) == \
        (frames.OP_WRITE, 8, 1, 0x0100B, [0])


def test_gain_busy_reply():
    reply = frames.Reply.from_payload(GAIN_BUSY_REPLY)
    assert (reply.op, reply.sequence, reply.count, reply.address) == (frames.OP_WRITE, 8, 1, 0x0100B)
    assert (reply.status, reply.failed_index, reply.ok, reply.words) == (frames.STATUS_BUSY, 0, False, [])
    assert reply.status_name == "busy"

    rebuilt = frames.Reply(frames.OP_WRITE, 8, 0x0100B, 1, frames.STATUS_BUSY, 0)
    assert rebuilt.payload() == GAIN_BUSY_REPLY


def test_status_codes():
    assert (frames.STATUS_OK, frames.STATUS_BUSY, frames.STATUS_BAD_ADDRESS, frames.STATUS_REFUSED) == \
        (wire.OK, wire.BUSY, wire.BAD_ADDRESS, wire.REFUSED)


def test_status_word_fields():
    # Status in [1:0] and failing word in [31:16], with the bits between them zero
    payload = wire.reply_payload(wire.READ, 3, 0x01008, 8, wire.REFUSED, 5, [1, 2, 3, 4, 5, 0, 0, 0])
    reply = frames.Reply.from_payload(payload)
    assert (reply.status, reply.failed_index, reply.words) == (wire.REFUSED, 5, [1, 2, 3, 4, 5, 0, 0, 0])
    assert reply.payload() == payload
    assert frames.Reply.from_payload(wire.reply_payload(wire.WRITE, 0, 0, 256, wire.BUSY, 255)) \
        .failed_index == 255


# Frames around the examples
EXAMPLES = [
    ("ID read", ID_REQUEST, True),
    ("ID reply", ID_REPLY, False),
    ("GAIN write", GAIN_REQUEST, True),
    ("GAIN busy reply", GAIN_BUSY_REPLY, False),
]


@pytest.mark.parametrize("name, payload, to_unit", EXAMPLES, ids=[example[0] for example in EXAMPLES])
def test_example_frame(name, payload, to_unit):
    ends = frames.Addresses()
    frame = frames.build_frame(payload, ends, to_unit=to_unit, identification=0x1234)
    fields = wire.split_frame(frame)

    # Ethernet II, padded to 60 bytes before the FCS
    assert fields.payload == payload
    assert fields.ethertype == 0x0800
    assert len(fields.body) == max(60, 42 + len(payload))
    assert fields.body[42 + len(payload):] == bytes(len(fields.body) - 42 - len(payload))
    assert fields.fcs == wire.fcs(fields.body)

    # IPv4 without options, TTL 64, DF, UDP
    ip = fields.ip
    assert ip[0] == 0x45 and ip[8] == 64 and ip[9] == 17
    assert struct.unpack("!H", ip[6:8])[0] == 0x4000
    assert struct.unpack("!H", ip[4:6])[0] == 0x1234
    assert struct.unpack("!H", ip[2:4])[0] == 28 + len(payload)
    assert wire.header_sum(ip) == 0xFFFF

    # UDP from or to port 5005, checksum sent as zero
    source_port, destination_port, length, checksum = struct.unpack("!HHHH", fields.udp)
    assert length == 8 + len(payload) and checksum == 0
    if to_unit:
        assert fields.destination == wire.UNIT_MAC and ip[16:20] == wire.UNIT_IP
        assert destination_port == wire.UNIT_PORT
        assert (fields.source, ip[12:16], source_port) == (ends.host_mac, ends.host_ip, ends.host_port)
    else:
        assert fields.source == wire.UNIT_MAC and ip[12:16] == wire.UNIT_IP
        assert source_port == wire.UNIT_PORT
        assert (fields.destination, ip[16:20], destination_port) == \
            (ends.host_mac, ends.host_ip, ends.host_port)

    parsed = frames.parse_frame(frame)
    assert parsed.payload == payload and parsed.identification == 0x1234


def test_unit_addresses():
    ends = frames.Addresses()
    assert (ends.unit_mac, ends.unit_ip, ends.unit_port) == (wire.UNIT_MAC, wire.UNIT_IP, wire.UNIT_PORT)


# Frames the unit drops must not parse either
def corrupt_header(frame, offset, value):
    body = bytearray(frame[8:-4])
    body[14 + offset] = value
    body[24:26] = b"\0\0"
    body[24:26] = struct.pack("!H", ~wire.header_sum(bytes(body[14:34])) & 0xFFFF)
    return frame[:8] + bytes(body) + wire.fcs(bytes(body))


def bad_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x01])


def bad_header_checksum(frame):
    body = bytearray(frame[8:-4])
    body[25] ^= 0x01
    return frame[:8] + bytes(body) + wire.fcs(bytes(body))


BAD_FRAMES = {
    "bad FCS": bad_fcs,
    "header options": lambda frame: corrupt_header(frame, 0, 0x46),
    "more fragments": lambda frame: corrupt_header(frame, 6, 0x60),
    "fragment offset": lambda frame: corrupt_header(frame, 7, 0x01),
    "not UDP": lambda frame: corrupt_header(frame, 9, 6),
    "bad header checksum": bad_header_checksum,
}


@pytest.mark.parametrize("damage", sorted(BAD_FRAMES))
def test_dropped_frames_do_not_parse(damage):
    frame = frames.build_frame(ID_REPLY, to_unit=False)
    assert frames.parse_frame(frame).payload == ID_REPLY
    with pytest.raises(frames.FrameError):
        frames.parse_frame(BAD_FRAMES[damage](frame))


@pytest.mark.parametrize("count", [0, 257])
def test_word_count_limits(count):
    with pytest.raises(frames.FrameError):
        frames.Request.read(0, 0, count).payload()


# Register map of the Beamformer interface, section Registers
SHELL_AND_CORE = {
    "ID": 0x00000, "SHELL_BUILD": 0x00001, "CONTROL": 0x00002, "STATUS": 0x00003,
    "MARKER": 0x00008, "BAD_BLOCKS": 0x00010, "CRC_ERRORS": 0x00011, "LOCK_LOSSES": 0x00012,
    "UNKNOWN_MESSAGES": 0x00013, "FIFO_OVERFLOWS": 0x00014, "CAPTURE_CONTROL": 0x00020,
    "CAPTURE_START": 0x00021, "CAPTURE_STATUS": 0x00022, "CAPTURE_FIRST": 0x00023,
    "MDIO_COMMAND": 0x00030, "MDIO_STATUS": 0x00031, "SPI_CONTROL": 0x00038, "SPI_DATA": 0x00039,
    "SPI_STATUS": 0x0003A, "CORE_BUILD": 0x01001, "TDD_PERIOD": 0x01020, "TDD_ON": 0x01021,
    "TDD_OFF": 0x01022, "TDD_ENABLE": 0x01023, "TDD_COMMIT": 0x01024, "TDD_STATE": 0x01025,
    "TDD_FRAME": 0x01026, "TDD_POSITION": 0x01027, "TDD_ACTIVE_PERIOD": 0x01028,
    "TDD_ACTIVE_ON": 0x01029, "TDD_ACTIVE_OFF": 0x0102A, "REFUSED_COMMITS": 0x01040,
    "QUEUE_OVERFLOWS": 0x01041, "FIFO_UNDERFLOWS": 0x01042, "COUNT_MISMATCHES": 0x01043,
    "PHASE_MISMATCHES": 0x01044, "BUSY_ANSWERS": 0x01045,
}

INDEXED = {
    "GAIN": (lambda a: 0x01008 + a, 8),
    "ANTENNA": (lambda a: 0x01010 + a, 8),
    "BANK_COMPLETE": (lambda b: 0x01080 + b, 6),
    "BEAM_RATIO": (lambda b: 0x010C0 + 4 * b, 6),
    "BEAM_WORD": (lambda b: 0x010C1 + 4 * b, 6),
    "BEAM_STATE": (lambda b: 0x010C2 + 4 * b, 6),
    "BEAM_PENDING": (lambda b: 0x010C3 + 4 * b, 6),
}


@pytest.mark.parametrize("name", sorted(SHELL_AND_CORE))
def test_register_address(name):
    assert registers.address_of(name) == SHELL_AND_CORE[name]


@pytest.mark.parametrize("name", sorted(INDEXED))
def test_indexed_register_address(name):
    address, count = INDEXED[name]
    assert [registers.address_of(name, index) for index in range(count)] == \
        [address(index) for index in range(count)]
    with pytest.raises(KeyError):
        registers.address_of(name, count)


def test_weight_coefficient_and_capture_addresses():
    for antenna in range(8):
        for beam in range(6):
            assert registers.weight_address(antenna, beam) == 0x01100 + 16 * antenna + 2 * beam
            assert registers.weight_address(antenna, beam, True) == 0x01101 + 16 * antenna + 2 * beam
    for beam in range(6):
        for bank in range(2):
            assert registers.coef_address(beam, bank, 17) == 0x10000 + 0x2000 * beam + 0x1000 * bank + 17
    for antenna in range(8):
        assert registers.capture_address(antenna, 3071) == 0x20000 + 0x1000 * antenna + 3071
    for antenna, sample in [(8, 0), (0, 3072)]:
        with pytest.raises(KeyError):
            registers.capture_address(antenna, sample)


def test_register_fields():
    assert registers.CONTROL_CORE_RESET | registers.CONTROL_TRANSMIT == 0x102
    assert [registers.CONTROL_LINK_RESET, registers.CONTROL_DAC_RESET, registers.CONTROL_MGMT_RESET] == \
        [0x1, 0x4, 0x8]
    assert (registers.CAPTURE_ARM, registers.CAPTURE_CANCEL) == (0x1, 0x2)
    assert registers.capture_sample(0x80017FFF) == (-32767, 32767)
    assert registers.capture_sample(0xFFFF0000) == (-1, 0)
    with pytest.raises(ValueError):
        registers.capture_start(0, 80)


# Word examples of the Beamformer specification, sections Calibration capture and PHY and
# converter control
def unit_answering(reads):
    """Stand-in unit that answers every write OK and every read from `reads`."""
    def answer(payload):
        asked = wire.decode_request(payload)
        words = [reads[asked.address + k] for k in range(asked.count)] if asked.op == wire.READ else []
        return wire.reply_payload(asked.op, asked.sequence, asked.address, asked.count, words=words)
    return answer


def test_capture_start_example():
    assert registers.capture_start(1000, 20) == (20 << 16) | 1000


def test_mdio_read_example():
    transport = wire.ScriptedTransport(unit_answering({0x00031: 0x0000796D}))
    assert Client(transport, busy_wait=0).mdio_read(1, 1) == 0x796D
    assert transport.asked[0].address == 0x00030 and transport.asked[0].words == [0x04210000]
    assert transport.asked[1].address == 0x00031 and transport.asked[1].op == wire.READ


def test_spi_write_and_read_examples():
    reads = {0x0003A: 0, 0x00039: 0x5A}
    transport = wire.ScriptedTransport(unit_answering(reads))
    client = Client(transport, busy_wait=0)
    client.spi_transfer(0, 24, 0x01235A)
    assert client.spi_transfer(0, 24, 0x812300) & 0xFF == 0x5A
    writes = [(asked.address, asked.words) for asked in transport.asked if asked.op == wire.WRITE]
    assert writes == [(0x00038, [0x00001800]), (0x00039, [0x01235A00]),
                      (0x00038, [0x00001800]), (0x00039, [0x81230000])]
