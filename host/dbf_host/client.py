"""Register access, bank loading and capture readout over UDP, with bursts, busy retries and the
polling that the management port expects of a host."""

import socket
import time

from .frames import MAX_WORDS, OP_READ, STATUS_BUSY, STATUS_NAMES, Addresses, Reply, Request
from . import registers as reg


class AccessError(RuntimeError):
    def __init__(self, reply, address):
        self.reply = reply
        self.address = address
        super().__init__("%s at word %d (address 0x%05x)"
                         % (STATUS_NAMES[reply.status], reply.failed_index, address))


class UdpTransport:
    """One request, one reply, over a UDP socket bound to the host's port."""

    def __init__(self, addresses=None, timeout=0.5):
        self.addresses = addresses or Addresses()
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", self.addresses.host_port))
        self.socket.settimeout(timeout)
        self.unit = (socket.inet_ntoa(self.addresses.unit_ip), self.addresses.unit_port)

    def exchange(self, payload):
        self.socket.sendto(payload, self.unit)
        while True:
            data, source = self.socket.recvfrom(2048)
            if source == self.unit:
                return data


class Client:
    """A host that waits for each reply before it sends the next request. A lost reply is sent
    again, and busy answers are retried after `busy_wait` seconds, up to `busy_tries` times."""

    def __init__(self, transport, busy_tries=100, busy_wait=0.001, lost_tries=3):
        self.transport = transport
        self.sequence = 0
        self.busy_tries = busy_tries
        self.busy_wait = busy_wait
        self.lost_tries = lost_tries

    def _exchange(self, request):
        self.sequence = (self.sequence + 1) & 0xFF
        request.sequence = self.sequence
        for _ in range(self.lost_tries):
            try:
                reply = Reply.from_payload(self.transport.exchange(request.payload()))
            except (socket.timeout, TimeoutError):
                continue
            if reply.sequence == request.sequence and reply.op == request.op:
                return reply
        raise TimeoutError("no reply to sequence %d" % request.sequence)

    def _burst(self, request):
        """Runs one burst, repeating it from the failing word while the target answers busy."""
        done = []
        tries = 0
        while True:
            reply = self._exchange(request)
            if reply.ok:
                return done + reply.words
            if reply.status != STATUS_BUSY or tries >= self.busy_tries:
                raise AccessError(reply, request.address + reply.failed_index)
            tries += 1
            time.sleep(self.busy_wait)
            index = reply.failed_index
            if request.op == OP_READ:
                done += reply.words[:index]
                request = Request.read(0, request.address + index, request.count - index)
            else:
                request = Request.write(0, request.address + index, request.words[index:])

    def read(self, address, count=1):
        words = []
        while count:
            step = min(count, MAX_WORDS)
            words += self._burst(Request.read(0, address, step))
            address += step
            count -= step
        return words

    def write(self, address, words):
        words = list(words)
        for start in range(0, len(words), MAX_WORDS):
            self._burst(Request.write(0, address + start, words[start:start + MAX_WORDS]))

    def read_register(self, name, index=None):
        return self.read(reg.address_of(name, index))[0]

    def write_register(self, name, value, index=None):
        self.write(reg.address_of(name, index), [value])

    # Coefficient banks
    def load_bank(self, beam, bank, coefficients):
        """Writes a shadow bank and sets its complete flag, keeping the other bank's flag."""
        flags = self.read_register("BANK_COMPLETE", beam) & ~(1 << bank)
        self.write_register("BANK_COMPLETE", flags, beam)
        self.write(reg.coef_address(beam, bank), [value & 0x3FFFF for value in coefficients])
        self.write_register("BANK_COMPLETE", flags | (1 << bank), beam)

    # MDIO and SPI
    def _wait_clear(self, name, mask, timeout=0.1):
        end = time.monotonic() + timeout
        while True:
            value = self.read_register(name)
            if not value & mask:
                return value
            if time.monotonic() > end:
                raise TimeoutError("%s busy" % name)
            time.sleep(self.busy_wait)

    def mdio_read(self, phy, register):
        self.write_register("MDIO_COMMAND", (1 << 26) | (phy << 21) | (register << 16))
        status = self._wait_clear("MDIO_STATUS", 1 << 16)
        if status & (1 << 17):
            raise AccessError(Reply(1, 0, reg.REGISTERS["MDIO_STATUS"], 1, 3), phy)
        return status & 0xFFFF

    def mdio_write(self, phy, register, value):
        self.write_register("MDIO_COMMAND", (phy << 21) | (register << 16) | (value & 0xFFFF))
        self._wait_clear("MDIO_STATUS", 1 << 16)

    def spi_transfer(self, target, bits, value):
        self.write_register("SPI_CONTROL", (bits << 8) | target)
        self.write_register("SPI_DATA", (value << (32 - bits)) & 0xFFFFFFFF)
        self._wait_clear("SPI_STATUS", 1)
        return self.read_register("SPI_DATA")

    # Calibration capture
    def capture(self, frame, offset=0, timeout=1.0):
        """Arms a capture at sample `offset` of link frame `frame`, waits for it and reads it back
        as eight lists of (I, Q). Returns the samples and (frame, offset) of the first sample."""
        self.write_register("CAPTURE_START", reg.capture_start(frame, offset))
        self.write_register("CAPTURE_CONTROL", reg.CAPTURE_ARM)
        end = time.monotonic() + timeout
        while True:
            status = self.read_register("CAPTURE_STATUS")
            if status & 0x4:
                break
            if status & 0x8:
                raise RuntimeError("capture aborted by a core or DAC reset")
            if time.monotonic() > end:
                raise TimeoutError("capture not complete, CAPTURE_STATUS 0x%08x" % status)
            time.sleep(self.busy_wait)
        first = self.read_register("CAPTURE_FIRST")
        samples = [[reg.capture_sample(word)
                    for word in self.read(reg.capture_address(antenna), reg.CAPTURE_SAMPLES)]
                   for antenna in range(reg.ANTENNAS)]
        return samples, (first & 0xFFFF, (first >> 16) & 0x7F)

