from functools import lru_cache

NC = 1600
P1 = (1 << 31) | (1 << 3) | 1
P2 = (1 << 31) | (1 << 3) | (1 << 2) | (1 << 1) | 1
X1_INIT = 1


def _step(state, taps):
    feedback = bin(state & taps).count("1") & 1
    return (state >> 1) | (feedback << 30)


@lru_cache(maxsize=4096)
def sequence(c_init, length):
    # x1 and x2 held as 31-bit windows, bit i = x(n + i)
    x1 = X1_INIT
    x2 = c_init & 0x7FFFFFFF
    for _ in range(NC):
        x1 = _step(x1, 0b1001)
        x2 = _step(x2, 0b1111)
    bits = bytearray(length)
    for n in range(length):
        bits[n] = (x1 ^ x2) & 1
        x1 = _step(x1, 0b1001)
        x2 = _step(x2, 0b1111)
    return bytes(bits)


def _mulmod(a, b, poly):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 31:
            a ^= poly
    return product


def xpow_mod(exponent, poly):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = _mulmod(result, base, poly)
        base = _mulmod(base, base, poly)
        exponent >>= 1
    return result


@lru_cache(maxsize=8192)
def row(n):
    # bit 31 takes the constant 1 of the operand and carries the x1 term,
    # bits 30:0 select the c_init bits that make up x2(n + Nc)
    x1_bit = xpow_mod(n + NC, P1) & X1_INIT
    return (x1_bit << 31) | xpow_mod(n + NC, P2)


def bit(c_init, n):
    operand = (1 << 31) | (c_init & 0x7FFFFFFF)
    return bin(operand & row(n)).count("1") & 1


def cinit_nr(n_id, n_scid, subframe, slot, symbol, mu):
    slot_number = subframe * (1 << mu) + slot
    value = (1 << 17) * (14 * slot_number + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid
    return value % (1 << 31)


def cinit_crs(n_id, subframe, symbol):
    slot_number = 2 * subframe + symbol // 7
    value = (1 << 10) * (7 * (slot_number + 1) + symbol % 7 + 1) * (2 * n_id + 1) + 2 * n_id + 1
    return value % (1 << 31)
