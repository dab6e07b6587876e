"""Spreading codes of the downlink synchronization and pilot channels."""

from functools import lru_cache

import numpy as np

FRAME_CHIPS = 38400
SLOT_CHIPS = 2560
SLOTS_PER_FRAME = 15

# primary synchronization code
INNER = np.array([1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1], dtype=np.int32)
OUTER = np.array([1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1], dtype=np.int32)
PSC = np.repeat(OUTER, 16) * np.tile(INNER, 16)

# secondary synchronization codes
_B = np.concatenate([INNER[:8], -INNER[8:]])
_Z_SIGNS = np.array([1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, -1, -1, -1, -1], dtype=np.int32)
Z = np.repeat(_Z_SIGNS, 16) * np.tile(_B, 16)


def hadamard(order):
    rows = np.arange(order)
    bits = rows[:, None] & rows[None, :]
    parity = np.zeros_like(bits)
    while bits.any():
        parity ^= bits & 1
        bits >>= 1
    return (1 - 2 * parity).astype(np.int32)


HADAMARD16 = hadamard(16)


def ssc(code):
    """Real part of secondary code number 0..15 (the code is (1 + j) times this)."""
    return np.repeat(HADAMARD16[code], 16) * Z


# scrambling code generator
GOLD_PERIOD = (1 << 18) - 1


@lru_cache(maxsize=1)
def _gold_sequences():
    length = GOLD_PERIOD + 18
    x = bytearray(length)
    y = bytearray(length)
    x[0] = 1
    for i in range(18):
        y[i] = 1
    for i in range(length - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    x = np.frombuffer(bytes(x[:GOLD_PERIOD]), dtype=np.uint8)
    y = np.frombuffer(bytes(y[:GOLD_PERIOD]), dtype=np.uint8)
    return x, y


@lru_cache(maxsize=64)
def scrambling_code(number):
    """Chips SI, SQ (+1/-1) of downlink scrambling code n over one frame."""
    x, y = _gold_sequences()
    index = np.arange(FRAME_CHIPS)
    real = x[(index + number) % GOLD_PERIOD] ^ y[index]
    shifted = (index + 131072) % GOLD_PERIOD
    imaginary = x[(shifted + number) % GOLD_PERIOD] ^ y[shifted]
    si = (1 - 2 * real.astype(np.int32)).astype(np.int8)
    sq = (1 - 2 * imaginary.astype(np.int32)).astype(np.int8)
    si.flags.writeable = False
    sq.flags.writeable = False
    return si, sq


def primary_code_number(group, code):
    """Scrambling code number 16 x (8g + k) of code k in group g."""
    return 16 * (8 * group + code)


# group table
def _gf16_tables():
    exponent = [0] * 30
    logarithm = [0] * 16
    value = 1
    for power in range(15):
        exponent[power] = value
        exponent[power + 15] = value
        logarithm[value] = power
        value <<= 1
        if value & 0x10:
            value ^= 0x13  # x^4 + x + 1
    return exponent, logarithm


def _gf16_multiply(left, right, exponent, logarithm):
    if left == 0 or right == 0:
        return 0
    return exponent[logarithm[left] + logarithm[right]]


def comma_free_table():
    """64 words of 15 symbols from the (15,3) Reed-Solomon code over GF(16).

    Word symbol j is f(alpha^j) for a polynomial f of degree below 3. The code
    is cyclic, so every cyclic shift of a word is again a codeword, and we keep
    only words of full cyclic order from 64 different shift classes. Any three
    symbols fix a codeword (minimum distance 13), so three consecutive slots
    already identify the group and the shift.
    """
    exponent, logarithm = _gf16_tables()
    words = []
    classes = set()
    for message in range(16 ** 3):
        coefficients = ((message >> 8) & 15, (message >> 4) & 15, message & 15)
        word = []
        for j in range(15):
            point = exponent[j]
            value = 0
            power = 1
            for coefficient in coefficients:
                value ^= _gf16_multiply(coefficient, power, exponent, logarithm)
                power = _gf16_multiply(power, point, exponent, logarithm)
            word.append(value)
        shifts = [tuple(word[t:] + word[:t]) for t in range(15)]
        if len(set(shifts)) != 15:
            continue
        canonical = min(shifts)
        if canonical in classes:
            continue
        classes.add(canonical)
        words.append(word)
        if len(words) == 64:
            break
    return np.array(words, dtype=np.int32)


def permuted_table(table):
    """Second bank: the same words in reverse group order."""
    return table[::-1].copy()
