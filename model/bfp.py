RE_PER_PRB = 12
VALUE_MIN = -32768
VALUE_MAX = 32767


def mantissa_width(ud_iq_width, ud_comp_meth):
    if ud_comp_meth == 0 or ud_iq_width == 0:
        return 16
    return ud_iq_width


def prb_bytes(width, ud_comp_meth):
    return (1 if ud_comp_meth == 1 else 0) + 3 * width


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def decompress(mantissa, exponent):
    value = mantissa << exponent
    return max(VALUE_MIN, min(VALUE_MAX, value))


def pack_prb(mantissas, exponent, width, ud_comp_meth):
    # mantissas is I0, Q0, I1, Q1, ... for the 12 resource elements
    assert len(mantissas) == 2 * RE_PER_PRB
    stream = 0
    for mantissa in mantissas:
        stream = (stream << width) | (mantissa & ((1 << width) - 1))
    body = stream.to_bytes(3 * width, "big")
    if ud_comp_meth == 1:
        return bytes([exponent & 0xF]) + body
    return body


def unpack_prb(data, width, ud_comp_meth):
    exponent = 0
    if ud_comp_meth == 1:
        exponent = data[0] & 0xF
        data = data[1:]
    stream = int.from_bytes(data[:3 * width], "big")
    mantissas = []
    for position in range(2 * RE_PER_PRB):
        shift = (2 * RE_PER_PRB - 1 - position) * width
        mantissas.append(to_signed(stream >> shift, width))
    return exponent, mantissas


def compress(values, width):
    # smallest exponent for which every value fits, truncating toward minus infinity
    for exponent in range(16):
        mantissas = [value >> exponent for value in values]
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if all(low <= mantissa <= high for mantissa in mantissas):
            return exponent, mantissas
    raise ValueError("values do not fit width %d" % width)


def decode_prb(data, width, ud_comp_meth):
    exponent, mantissas = unpack_prb(data, width, ud_comp_meth)
    values = [decompress(mantissa, exponent) for mantissa in mantissas]
    return [(values[2 * k], values[2 * k + 1]) for k in range(RE_PER_PRB)]
