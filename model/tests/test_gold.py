import random

import gold


def reference_lfsr(c_init, length):
    # TS 38.211 section 5.2.1, one bit per step
    nc = 1600
    total = nc + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def test_sequence_matches_reference_lfsr():
    generator = random.Random(5)
    values = [0, 1, 0x7FFFFFFF] + [generator.getrandbits(31) for _ in range(12)]
    for c_init in values:
        assert list(gold.sequence(c_init, 700)) == reference_lfsr(c_init, 700)


def test_sequence_of_zero_init_is_x1_alone():
    x1 = [1] + [0] * 30
    for n in range(1600 + 200):
        x1.append(x1[n + 3] ^ x1[n])
    assert list(gold.sequence(0, 200)) == x1[1600:1800]


def test_row_vectors_for_zero_init():
    direct = gold.sequence(0, 4000)
    for n in list(range(64)) + [1000, 2047, 3275, 3999]:
        assert gold.bit(0, n) == direct[n]


def test_row_vectors_for_random_init():
    generator = random.Random(11)
    for _ in range(20):
        c_init = generator.getrandbits(31)
        direct = gold.sequence(c_init, 3300)
        positions = [generator.randrange(3300) for _ in range(40)] + [0, 3299]
        for n in positions:
            assert gold.bit(c_init, n) == direct[n], (c_init, n)


def test_row_x1_bit_is_needed():
    # a linear form without the x1 term would invert these bits
    ones = [n for n in range(400) if gold.row(n) >> 31]
    assert 100 < len(ones) < 300


def test_polynomial_power_reduces():
    for poly in (gold.P1, gold.P2):
        assert gold.xpow_mod(0, poly) == 1
        assert gold.xpow_mod(30, poly) == 1 << 30
        assert gold.xpow_mod(31, poly) == poly ^ (1 << 31)
        assert gold.xpow_mod(2 ** 31 - 1, poly) == 1


def test_cinit_nr_example():
    # N_ID 1, n_SCID 1, subframe 1, slot 1 at mu 1, symbol 2: n_s = 3
    assert gold.cinit_nr(1, 1, 1, 1, 2, 1) == 17694723


def test_cinit_crs_example():
    # N_ID 1, subframe 0, symbol 4: n_s = 0, l = 4
    assert gold.cinit_crs(1, 0, 4) == 36867


def test_cinit_wraps_at_31_bits():
    value = gold.cinit_nr(65535, 1, 9, 15, 13, 4)
    expected = ((1 << 17) * (14 * 159 + 14) * 131071 + 131070 + 1) % (1 << 31)
    assert value == expected
    assert 0 <= value < 1 << 31
