import pytest

import wire
from dbf_host import registers
from dbf_host.client import AccessError, Client

CASES = wire.case_names()

MDIO_COMMAND, MDIO_STATUS = 0x00030, 0x00031
SPI_CONTROL, SPI_DATA, SPI_STATUS = 0x00038, 0x00039, 0x0003A
CAPTURE_CONTROL, CAPTURE_START, CAPTURE_STATUS, CAPTURE_FIRST = 0x00020, 0x00021, 0x00022, 0x00023


def client_on(answer, **options):
    transport = wire.ScriptedTransport(answer)
    return Client(transport, busy_wait=0, **options), transport


def without_sequence(payload):
    return payload[:1] + payload[2:]


def signed18(word):
    return word - (1 << 18) if word & (1 << 17) else word


def ok_reply(asked, words=()):
    return wire.reply_payload(asked.op, asked.sequence, asked.address, asked.count, words=list(words))


class Unit:
    """Stand-in unit: queued replies per (op, address), renumbered to the request, then OK replies
    that read from `memory`."""

    def __init__(self, memory=None):
        self.queues = {}
        self.memory = memory or {}

    def queue(self, op, address, payloads):
        self.queues.setdefault((op, address), []).extend(payloads)

    def __call__(self, payload):
        asked = wire.decode_request(payload)
        waiting = self.queues.get((asked.op, asked.address))
        if waiting:
            return wire.renumber(waiting.pop(0), asked.sequence)
        if asked.op == wire.READ:
            return ok_reply(asked, [self.memory.get(asked.address + k, 0) for k in range(asked.count)])
        return ok_reply(asked)


# Every case conversation through the client
@pytest.mark.parametrize("case", CASES)
def test_client_replays_case(case):
    for exchange in wire.exchanges(case):
        asked, answered = exchange.asked, exchange.answered
        reply = wire.split_frame(wire.fill(exchange.reply)).payload
        client, transport = client_on(lambda payload: reply, busy_tries=0)
        client.sequence = (asked.sequence - 1) & 0xFF
        where = "%s at %d ns" % (case, exchange.time_ns)

        if answered.status == wire.OK:
            if asked.op == wire.READ:
                assert client.read(asked.address, asked.count) == answered.words, where
            else:
                client.write(asked.address, asked.words)
        else:
            with pytest.raises(AccessError) as error:
                if asked.op == wire.READ:
                    client.read(asked.address, asked.count)
                else:
                    client.write(asked.address, asked.words)
            assert error.value.reply.status == answered.status, where
            assert error.value.address == asked.address + answered.index, where

        assert transport.sent == [wire.split_frame(exchange.request).payload], where


# Busy answers and their retries
def busy_exchanges():
    found = []
    for case in CASES:
        for exchange in wire.exchanges(case):
            if exchange.answered.status == wire.BUSY:
                found.append(pytest.param(exchange, id="%s-%d" % (case, exchange.asked.sequence)))
    assert found, "no case holds a busy answer"
    return found


@pytest.mark.parametrize("exchange", busy_exchanges())
def test_busy_answer_from_case_is_retried(exchange):
    asked = exchange.asked
    first = wire.split_frame(wire.fill(exchange.reply)).payload
    unit = Unit({asked.address + k: 0x5000 + k for k in range(asked.count)})
    unit.queue(asked.op, asked.address, [first])
    client, transport = client_on(unit)
    client.sequence = (asked.sequence - 1) & 0xFF

    if asked.op == wire.READ:
        assert client.read(asked.address, asked.count) == [0x5000 + k for k in range(asked.count)]
    else:
        client.write(asked.address, asked.words)

    assert len(transport.sent) == 2
    assert transport.sent[0] == wire.split_frame(exchange.request).payload
    retry = transport.asked[1]
    assert retry.sequence == (asked.sequence + 1) & 0xFF
    assert (retry.op, retry.address, retry.count, retry.words) == (asked.op, asked.address, asked.count,
                                                                   asked.words)


def test_busy_write_burst_resumes_at_failing_word():
    words = [0x4000 + k for k in range(8)]
    unit = Unit()
    unit.queue(wire.WRITE, 0x01008, [wire.reply_payload(wire.WRITE, 0, 0x01008, 8, wire.BUSY, 5)])
    client, transport = client_on(unit)
    client.write(0x01008, words)
    assert [(a.op, a.address, a.count, a.words) for a in transport.asked] == \
        [(wire.WRITE, 0x01008, 8, words), (wire.WRITE, 0x0100D, 3, words[5:])]


def test_busy_read_burst_keeps_words_before_failing_one():
    memory = {0x01008 + k: 0x100 + k for k in range(8)}
    unit = Unit(memory)
    unit.queue(wire.READ, 0x01008, [wire.reply_payload(wire.READ, 0, 0x01008, 8, wire.BUSY, 3,
                                                       [0x100, 0x101, 0x102, 0, 0, 0, 0, 0])])
    client, transport = client_on(unit)
    assert client.read(0x01008, 8) == [0x100 + k for k in range(8)]
    assert [(a.address, a.count) for a in transport.asked] == [(0x01008, 8), (0x0100B, 5)]


def test_busy_retries_run_out():
    def always_busy(payload):
        asked = wire.decode_request(payload)
        return wire.reply_payload(asked.op, asked.sequence, asked.address, asked.count, wire.BUSY, 0)

    client, transport = client_on(always_busy, busy_tries=3)
    with pytest.raises(AccessError) as error:
        client.write(0x0100B, [0])
    assert error.value.reply.status == wire.BUSY and error.value.address == 0x0100B
    assert len(transport.sent) == 4


def test_reply_to_another_sequence_is_not_taken():
    answers = []

    def stale_then_right(payload):
        asked = wire.decode_request(payload)
        answers.append(asked.sequence)
        sequence = asked.sequence if len(answers) > 1 else (asked.sequence - 1) & 0xFF
        return wire.reply_payload(wire.READ, sequence, asked.address, 1, words=[len(answers)])

    client, _ = client_on(stale_then_right)
    assert client.read(0x00000) == [2]


# Long bursts
def test_long_write_is_split_into_bursts_of_256():
    words = list(range(600))
    client, transport = client_on(Unit())
    client.write(0x10000, words)
    assert [(a.address, a.count) for a in transport.asked] == [(0x10000, 256), (0x10100, 256), (0x10200, 88)]
    assert sum((a.words for a in transport.asked), []) == words


def test_long_read_is_split_into_bursts_of_256():
    memory = {0x20000 + k: k for k in range(3072)}
    client, transport = client_on(Unit(memory))
    assert client.read(0x20000, 3072) == list(range(3072))
    assert [(a.address, a.count) for a in transport.asked] == [(0x20000 + 256 * k, 256) for k in range(12)]


# Bank loads of the cases
def bank_loads(case):
    """Coefficient writes of one bank in address order from word 0, with all replies OK."""
    loads, current = [], None
    for exchange in wire.exchanges(case):
        asked = exchange.asked
        coefficient = asked.op == wire.WRITE and 0x10000 <= asked.address < 0x20000
        if not coefficient or exchange.answered.status != wire.OK:
            current = None
            continue
        bank_base = asked.address & ~0xFFF
        if current and current["base"] == bank_base and asked.address == bank_base + len(current["words"]):
            current["requests"].append(exchange)
            current["words"] += asked.words
        elif asked.address == bank_base:
            current = {"base": bank_base, "requests": [exchange], "words": list(asked.words)}
            loads.append(current)
        else:
            current = None
    return loads


def all_bank_loads():
    found = [pytest.param(case, number, id="%s-%d" % (case, number))
             for case in CASES for number in range(len(bank_loads(case)))]
    assert found, "no case loads a coefficient bank"
    return found


@pytest.mark.parametrize("case, number", all_bank_loads())
def test_bank_load_matches_case(case, number):
    load = bank_loads(case)[number]
    beam, bank = (load["base"] - 0x10000) >> 13, (load["base"] >> 12) & 1
    flags_address = registers.address_of("BANK_COMPLETE", beam)
    other = 1 << (1 - bank)
    unit = Unit({flags_address: other | (1 << bank)})
    client, transport = client_on(unit)

    client.load_bank(beam, bank, [signed18(word) for word in load["words"]])

    asked = transport.asked
    assert (asked[0].op, asked[0].address) == (wire.READ, flags_address)
    assert (asked[1].op, asked[1].address, asked[1].words) == (wire.WRITE, flags_address, [other])
    assert (asked[-1].op, asked[-1].address, asked[-1].words) == \
        (wire.WRITE, flags_address, [other | (1 << bank)])

    bursts = transport.sent[2:-1]
    written = {}
    for burst in map(wire.decode_request, bursts):
        assert burst.op == wire.WRITE
        written.update({burst.address + k: word for k, word in enumerate(burst.words)})
    assert written == {load["base"] + k: word for k, word in enumerate(load["words"])}

    # A case that loads in bursts of 256 words sends the same payloads as the client
    case_bursts = [wire.split_frame(exchange.request).payload for exchange in load["requests"]]
    if all(exchange.asked.count == 256 for exchange in load["requests"][:-1]):
        assert list(map(without_sequence, bursts)) == list(map(without_sequence, case_bursts))


# MDIO and SPI commands of the cases
def accepted_writes(exchanges, address):
    return [n for n, exchange in enumerate(exchanges)
            if exchange.asked.op == wire.WRITE and exchange.answered.status == wire.OK
            and exchange.asked.address <= address < exchange.asked.address + exchange.asked.count]


def replies_between(exchanges, start, end, op, address):
    return [wire.split_frame(wire.fill(exchange.reply)).payload for exchange in exchanges[start + 1:end]
            if (exchange.asked.op, exchange.asked.address, exchange.asked.count) == (op, address, 1)
            and exchange.answered.status == wire.OK]


def word_written(exchange, address):
    return exchange.asked.words[address - exchange.asked.address]


def mdio_commands():
    found = []
    for case in CASES:
        exchanges = wire.exchanges(case)
        found += [pytest.param(case, n, id="%s-%d" % (case, exchanges[n].asked.sequence))
                  for n in accepted_writes(exchanges, MDIO_COMMAND)]
    assert found, "no case starts an MDIO transaction"
    return found


@pytest.mark.parametrize("case, index", mdio_commands())
def test_mdio_command_matches_case(case, index):
    exchanges = wire.exchanges(case)
    command = word_written(exchanges[index], MDIO_COMMAND)
    later = accepted_writes(exchanges, MDIO_COMMAND)
    end = ([n for n in later if n > index] + [len(exchanges)])[0]
    statuses = replies_between(exchanges, index, end, wire.READ, MDIO_STATUS)

    unit = Unit({MDIO_STATUS: 0x0000FFFF})
    unit.queue(wire.WRITE, MDIO_COMMAND, [wire.split_frame(wire.fill(exchanges[index].reply)).payload])
    unit.queue(wire.READ, MDIO_STATUS, statuses)
    client, transport = client_on(unit)

    # The status that ends the wait is the first one with busy clear
    words = [wire.decode_reply(payload).words[0] for payload in statuses] + [0x0000FFFF]
    final = next(word for word in words if not word & (1 << 16))

    phy, register, data = (command >> 21) & 0x1F, (command >> 16) & 0x1F, command & 0xFFFF
    if command & (1 << 26):
        if final & (1 << 17):
            with pytest.raises(AccessError):
                client.mdio_read(phy, register)
        else:
            assert client.mdio_read(phy, register) == final & 0xFFFF
    else:
        client.mdio_write(phy, register, data)

    sent = transport.asked
    assert (sent[0].op, sent[0].address, sent[0].words) == (wire.WRITE, MDIO_COMMAND, [command])
    assert all((a.op, a.address, a.count) == (wire.READ, MDIO_STATUS, 1) for a in sent[1:])
    assert len(sent) == 1 + words.index(final) + 1


def spi_transfers():
    found = []
    for case in CASES:
        exchanges = wire.exchanges(case)
        found += [pytest.param(case, n, id="%s-%d" % (case, exchanges[n].asked.sequence))
                  for n in accepted_writes(exchanges, SPI_DATA)]
    assert found, "no case starts an SPI transfer"
    return found


@pytest.mark.parametrize("case, index", spi_transfers())
def test_spi_transfer_matches_case(case, index):
    exchanges = wire.exchanges(case)
    control = 0x00001800
    for n in accepted_writes(exchanges[:index + 1], SPI_CONTROL):
        control = word_written(exchanges[n], SPI_CONTROL)
    data = word_written(exchanges[index], SPI_DATA)
    target, bits = control & 1, (control >> 8) & 0x3F

    later = accepted_writes(exchanges, SPI_DATA)
    end = ([n for n in later if n > index] + [len(exchanges)])[0]
    statuses = replies_between(exchanges, index, end, wire.READ, SPI_STATUS)
    received = replies_between(exchanges, index, end, wire.READ, SPI_DATA)
    unit = Unit({SPI_STATUS: 0, SPI_DATA: 0xA5})
    unit.queue(wire.READ, SPI_STATUS, statuses)
    unit.queue(wire.READ, SPI_DATA, received[:1])
    client, transport = client_on(unit)

    expected = wire.decode_reply(received[0]).words[0] if received else 0xA5
    assert client.spi_transfer(target, bits, data >> (32 - bits)) == expected

    writes = [(a.address, a.words) for a in transport.asked if a.op == wire.WRITE]
    assert writes == [(SPI_CONTROL, [control]), (SPI_DATA, [data])]
    polls = [a.address for a in transport.asked if a.op == wire.READ]
    busy = [wire.decode_reply(payload).words[0] & 1 for payload in statuses] + [0]
    assert polls == [SPI_STATUS] * (busy.index(0) + 1) + [SPI_DATA]


# Capture readout of the cases
def captures():
    found = [case for case in CASES if "capture_first" in wire.case_keys(case)]
    assert found, "no case names a capture"
    return found


@pytest.mark.parametrize("case", captures())
def test_capture_matches_case(case):
    exchanges = wire.exchanges(case)
    arm = [n for n in accepted_writes(exchanges, CAPTURE_CONTROL)
           if word_written(exchanges[n], CAPTURE_CONTROL) & 1][-1]
    start = accepted_writes(exchanges[:arm], CAPTURE_START)[-1]

    # Status, first sample and data as the case reads them after the arm
    statuses = replies_between(exchanges, arm, len(exchanges), wire.READ, CAPTURE_STATUS)
    firsts = replies_between(exchanges, arm, len(exchanges), wire.READ, CAPTURE_FIRST)
    memory, exact = {}, set()
    for exchange in exchanges[arm + 1:]:
        asked = exchange.asked
        if asked.op == wire.READ and 0x20000 <= asked.address < 0x28000 and \
                exchange.answered.status == wire.OK:
            free = exchange.reply[2 * (8 + 42 + 12):-8]
            for k, word in enumerate(exchange.answered.words):
                memory[asked.address + k] = word
                if "x" not in free[8 * k:8 * k + 8]:
                    exact.add(asked.address + k)
    assert firsts and exact, "%s reads no first sample or no exact capture word" % case

    unit = Unit(memory)
    unit.queue(wire.READ, CAPTURE_STATUS, statuses)
    unit.queue(wire.READ, CAPTURE_FIRST, firsts[:1])
    client, transport = client_on(unit)
    samples, first = client.capture(*frame_and_offset(word_written(exchanges[start], CAPTURE_START)))

    assert first == frame_and_offset(wire.decode_reply(firsts[0]).words[0])
    asked = transport.asked
    assert (asked[0].address, asked[0].words) == (CAPTURE_START, [word_written(exchanges[start],
                                                                               CAPTURE_START)])
    assert (asked[1].address, asked[1].words) == (CAPTURE_CONTROL, [1])
    readout = [(a.address, a.count) for a in asked if a.address >= 0x20000]
    assert readout == [(0x20000 + 0x1000 * antenna + 256 * k, 256) for antenna in range(8) for k in range(12)]
    for address in sorted(exact):
        antenna, sample = (address >> 12) & 7, address & 0xFFF
        word = memory[address]
        assert samples[antenna][sample] == (to_signed16(word >> 16), to_signed16(word & 0xFFFF))


def frame_and_offset(word):
    return word & 0xFFFF, (word >> 16) & 0x7F


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value
