import random

import pytest

import bfp


@pytest.mark.parametrize("width", range(1, 17))
def test_pack_round_trip(width):
    generator = random.Random(width)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for _ in range(50):
        exponent = generator.randrange(16)
        mantissas = [generator.randint(low, high) for _ in range(24)]
        data = bfp.pack_prb(mantissas, exponent, width, 1)
        assert len(data) == 1 + 3 * width
        assert bfp.unpack_prb(data, width, 1) == (exponent, mantissas)


@pytest.mark.parametrize("width", range(1, 17))
def test_compress_round_trip(width):
    generator = random.Random(100 + width)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for _ in range(50):
        exponent = generator.randrange(17 - width)
        mantissas = [generator.randint(low, high) for _ in range(24)]
        values = [bfp.decompress(m, exponent) for m in mantissas]
        found_exponent, found = bfp.compress(values, width)
        assert found_exponent <= exponent
        assert [bfp.decompress(m, found_exponent) for m in found] == values


@pytest.mark.parametrize("width", range(1, 17))
def test_compress_error_bound(width):
    generator = random.Random(200 + width)
    for _ in range(50):
        values = [generator.randint(-32768, 32767) for _ in range(24)]
        exponent, mantissas = bfp.compress(values, width)
        for value, mantissa in zip(values, mantissas):
            error = value - bfp.decompress(mantissa, exponent)
            assert 0 <= error < 1 << exponent


def test_saturation():
    assert bfp.decompress(0x7FFF, 1) == 32767
    assert bfp.decompress(-0x8000, 1) == -32768
    assert bfp.decompress(-1, 15) == -32768
    assert bfp.decompress(1, 15) == 32767
    assert bfp.decompress(255, 7) == 32640


def test_bit_order_msb_first():
    mantissas = [1, -1] + [0] * 22
    data = bfp.pack_prb(mantissas, 3, 4, 1)
    assert data[:2] == bytes([0x03, 0x1F])


def test_uncompressed_has_no_parameter_byte():
    mantissas = list(range(-12, 12))
    data = bfp.pack_prb(mantissas, 0, 16, 0)
    assert len(data) == 48
    assert bfp.unpack_prb(data, 16, 0) == (0, mantissas)
    assert bfp.mantissa_width(9, 0) == 16
    assert bfp.mantissa_width(0, 1) == 16
