"""Hsiao (72,64) SECDED of the capture SRAM words."""

from itertools import combinations

GOOD, CORRECTED, UNCORRECTABLE = 0, 1, 2


def columns():
    """Check-bit columns of data bits 0 to 63."""
    weight3 = sorted(sum(1 << b for b in bits) for bits in combinations(range(8), 3))
    weight5 = sorted(sum(1 << b for b in bits) for bits in combinations(range(8), 5))
    return weight3 + weight5[:8]


COLUMNS = columns()


def check_bits(data):
    check = 0
    for bit, column in enumerate(COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def encode(data):
    """The 72-bit SRAM word {check, data}."""
    return check_bits(data) << 64 | data


def decode(word):
    """Data and status of a stored 72-bit word."""
    data = word & ((1 << 64) - 1)
    syndrome = (word >> 64) ^ check_bits(data)
    if syndrome == 0:
        return data, GOOD
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE
