"""Register map of the management port (Beamformer interface, section Registers)."""

REGISTERS = {
    "ID": 0x00000,
    "SHELL_BUILD": 0x00001,
    "CONTROL": 0x00002,
    "STATUS": 0x00003,
    "MARKER": 0x00008,
    "BAD_BLOCKS": 0x00010,
    "CRC_ERRORS": 0x00011,
    "LOCK_LOSSES": 0x00012,
    "UNKNOWN_MESSAGES": 0x00013,
    "FIFO_OVERFLOWS": 0x00014,
    "CAPTURE_CONTROL": 0x00020,
    "CAPTURE_START": 0x00021,
    "CAPTURE_STATUS": 0x00022,
    "CAPTURE_FIRST": 0x00023,
    "MDIO_COMMAND": 0x00030,
    "MDIO_STATUS": 0x00031,
    "SPI_CONTROL": 0x00038,
    "SPI_DATA": 0x00039,
    "SPI_STATUS": 0x0003A,
    "CORE_BUILD": 0x01001,
    "TDD_PERIOD": 0x01020,
    "TDD_ON": 0x01021,
    "TDD_OFF": 0x01022,
    "TDD_ENABLE": 0x01023,
    "TDD_COMMIT": 0x01024,
    "TDD_STATE": 0x01025,
    "TDD_FRAME": 0x01026,
    "TDD_POSITION": 0x01027,
    "TDD_ACTIVE_PERIOD": 0x01028,
    "TDD_ACTIVE_ON": 0x01029,
    "TDD_ACTIVE_OFF": 0x0102A,
    "REFUSED_COMMITS": 0x01040,
    "QUEUE_OVERFLOWS": 0x01041,
    "FIFO_UNDERFLOWS": 0x01042,
    "COUNT_MISMATCHES": 0x01043,
    "PHASE_MISMATCHES": 0x01044,
    "BUSY_ANSWERS": 0x01045,
}

# Indexed registers: base, stride and index limit
INDEXED = {
    "GAIN": (0x01008, 1, 8),
    "ANTENNA": (0x01010, 1, 8),
    "BANK_COMPLETE": (0x01080, 1, 6),
    "BEAM_RATIO": (0x010C0, 4, 6),
    "BEAM_WORD": (0x010C1, 4, 6),
    "BEAM_STATE": (0x010C2, 4, 6),
    "BEAM_PENDING": (0x010C3, 4, 6),
}

CONTROL_LINK_RESET = 1 << 0
CONTROL_CORE_RESET = 1 << 1
CONTROL_DAC_RESET = 1 << 2
CONTROL_MGMT_RESET = 1 << 3
CONTROL_TRANSMIT = 1 << 8

CAPTURE_ARM = 1 << 0
CAPTURE_CANCEL = 1 << 1
CAPTURE_SAMPLES = 3072
FRAME_SAMPLES = 80
ANTENNAS = 8
COEF_WORDS = 0x1000


def address_of(name, index=None):
    """Word address of a register by its interface name, for example address_of("GAIN", 3)."""
    if name in REGISTERS:
        if index is not None:
            raise KeyError("%s takes no index" % name)
        return REGISTERS[name]
    base, stride, limit = INDEXED[name]
    if index is None or not 0 <= index < limit:
        raise KeyError("%s needs an index from 0 to %d" % (name, limit - 1))
    return base + stride * index


def weight_address(antenna, beam, quadrature=False):
    return 0x01100 + 16 * antenna + 2 * beam + int(quadrature)


def coef_address(beam, bank, index=0):
    """COEF[b][s][n], n = p K + k."""
    return 0x10000 + 0x2000 * beam + 0x1000 * bank + index


def capture_address(antenna, sample=0):
    """CAPTURE_DATA[a][n]."""
    if not 0 <= antenna < ANTENNAS or not 0 <= sample < CAPTURE_SAMPLES:
        raise KeyError("antenna %d, sample %d" % (antenna, sample))
    return 0x20000 + 0x1000 * antenna + sample


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def capture_sample(word):
    """(I, Q) of a CAPTURE_DATA word."""
    return signed(word >> 16, 16), signed(word, 16)


def capture_start(frame, offset):
    if not 0 <= offset < FRAME_SAMPLES:
        raise ValueError("offset %d outside 0 to %d" % (offset, FRAME_SAMPLES - 1))
    return (offset << 16) | (frame & 0xFFFF)
