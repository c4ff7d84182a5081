# Plain restatements of the arithmetic rules, used as expected values
import math
from fractions import Fraction


def rnd(x, s):
    return math.floor(Fraction(int(x) + 2 ** (s - 1), 2 ** s))


def sat(x, w):
    low, high = -2 ** (w - 1), 2 ** (w - 1) - 1
    return min(high, max(low, int(x)))


def sat16(x):
    return sat(x, 16)


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def prototype_length(K, M):
    return K * M if (K * M) % 2 == 1 else K * M - 1


def phi0_and_delay(K, M, L):
    half = (prototype_length(K, M) - 1) // 2
    return half % L, (half - half % L) // L


def word_bits(words, width=32):
    for word in words:
        for bit in range(width - 1, -1, -1):
            yield (int(word) >> bit) & 1


def crc32_mpeg2_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = (crc >> 31) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def ethernet_crc(data):
    # Reflected CRC-32 as sent in the Ethernet FCS, least significant byte first
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sine_table(index):
    return round(65535 * math.sin(math.pi / 2 * (index + 0.5) / 1024))


def nco_value(phase):
    phase &= 0xFFFFFFFF
    quadrant = phase >> 30
    address = (phase >> 20) & 1023
    d = ((phase >> 8) & 4095) - 2048
    dpi = 3 * d + (d >> 3) + (d >> 6)
    s0, c0 = sine_table(address), sine_table(1023 - address)
    sq = min(65535, max(0, s0 + rnd(c0 * dpi, 23)))
    cq = min(65535, max(0, c0 - rnd(s0 * dpi, 23)))
    return [(cq, sq), (-sq, cq), (-cq, -sq), (sq, -cq)][quadrant]


def interpolate(samples, L, M, bank, outputs, ph=0):
    K = len(bank[0])
    phi0, _ = phi0_and_delay(K, M, L)
    history = [0j] * K
    feed = iter(samples)
    p = (phi0 - ph) % M
    if ph <= phi0:
        history = [next(feed)] + history[:-1]

    result = []
    for m in range(outputs):
        if m > 0:
            p += L
            if p >= M:
                p -= M
                history = [next(feed)] + history[:-1]
        yi = sum(int(bank[p][k]) * int(history[k].real) for k in range(K))
        yq = sum(int(bank[p][k]) * int(history[k].imag) for k in range(K))
        result.append((sat16(rnd(yi, 16)), sat16(rnd(yq, 16))))
    return result
