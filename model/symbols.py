SYMBOLS_PER_SLOT = 14
SUBFRAMES = 10
FRAMES = 256


def pack(frame, subframe, slot, symbol):
    return (frame << 16) | (subframe << 12) | (slot << 6) | symbol


def unpack(number):
    return (number >> 16) & 0xFF, (number >> 12) & 0xF, (number >> 6) & 0x3F, number & 0x3F


def tag(number):
    return number & 0xFF


def successor(number, mu):
    frame, subframe, slot, symbol = unpack(number)
    symbol += 1
    if symbol == SYMBOLS_PER_SLOT:
        symbol = 0
        slot += 1
    if slot == 1 << mu:
        slot = 0
        subframe += 1
    if subframe == SUBFRAMES:
        subframe = 0
        frame = (frame + 1) % FRAMES
    return pack(frame, subframe, slot, symbol)


def period(mu):
    return FRAMES * SUBFRAMES * (1 << mu) * SYMBOLS_PER_SLOT


def index(number, mu):
    frame, subframe, slot, symbol = unpack(number)
    return ((frame * SUBFRAMES + subframe) * (1 << mu) + slot) * SYMBOLS_PER_SLOT + symbol


def distance(older, newer, mu):
    return (index(newer, mu) - index(older, mu)) % period(mu)
