import random

import bfp
import frames


def random_prbs(generator, count, width, method):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    prbs = []
    for _ in range(count):
        exponent = generator.randrange(16) if method == 1 else 0
        prbs.append((exponent, [generator.randint(low, high) for _ in range(24)]))
    return prbs


def uplane_message(generator):
    message = frames.Message("uplane", rtcid=0x1234, seqid=77, frame_id=201, subframe_id=9,
                             slot_id=1, symbol_id=13)
    start = 0
    for section_id, (iq_width, method) in enumerate([(9, 1), (1, 1), (0, 1), (14, 0), (0, 0)]):
        width = bfp.mantissa_width(iq_width, method)
        count = generator.randint(1, 4)
        message.sections.append(frames.USection(section_id + 1, start, count, iq_width, method,
                                                random_prbs(generator, count, width, method)))
        start += count
    return message


def test_uplane_built_and_parsed_back():
    generator = random.Random(3)
    for vlan in (None, 0x0123):
        message = uplane_message(generator)
        data = frames.build(message, vlan=vlan)
        parsed = frames.parse(data, 273)
        assert parsed.status == "ok"
        assert parsed.kind == "uplane"
        assert (parsed.rtcid, parsed.seqid) == (0x1234, 77)
        assert parsed.symbol == message.symbol
        assert parsed.sections == message.sections


def test_cplane_built_and_parsed_back():
    message = frames.Message("cplane", rtcid=0x0042, frame_id=7, subframe_id=3, slot_id=0, symbol_id=2)
    message.sections = [
        frames.CSection(1, 0, 10, 0xFFF, 1, beam_id=0x7ABC),
        frames.CSection(2, 100, 0, 0x555, 14),
        frames.CSection(4095, 1023, 255, 0x001, 15, rb=1),
    ]
    data = frames.build(message)
    parsed = frames.parse(data, 273)
    assert parsed.status == "ok"
    assert parsed.kind == "cplane"
    assert parsed.symbol == message.symbol
    assert parsed.sections == message.sections


def test_padding_is_not_read_as_sections():
    message = frames.Message("uplane", rtcid=1, symbol_id=4)
    message.sections = [frames.USection(1, 5, 1, 1, 1, [(2, [0, -1] * 12)])]
    data = frames.build(message)
    assert len(data) == frames.ETHERNET_MINIMUM
    parsed = frames.parse(data, 273)
    assert parsed.status == "ok"
    assert parsed.sections == message.sections

    message = frames.Message("cplane", rtcid=1, symbol_id=4)
    message.sections = [frames.CSection(1, 5, 1, 0xFFF, 1)]
    parsed = frames.parse(frames.build(message), 273)
    assert parsed.status == "ok"
    assert len(parsed.sections) == 1


def test_field_positions():
    message = frames.Message("uplane", rtcid=0xBEEF, frame_id=0x5A, subframe_id=0xC, slot_id=0x2D,
                             symbol_id=0x0B)
    message.sections = [frames.USection(0xABC, 0x2F1, 1, 9, 1, [(0, [0] * 24)])]
    data = frames.build(message, vlan=0x0FFF)
    assert data[12:18] == bytes([0x81, 0x00, 0x0F, 0xFF, 0xAE, 0xFE])
    assert data[18] == 0x10
    assert data[19] == 0
    assert int.from_bytes(data[20:22], "big") == 4 + 4 + 4 + 2 + 28
    assert data[22:24] == bytes([0xBE, 0xEF])
    assert data[26:30] == bytes([0x90, 0x5A, 0xCB, 0x4B])
    assert data[30:36] == bytes([0xAB, 0xC2, 0xF1, 0x01, 0x91, 0x00])


def test_numprb_zero_carries_the_whole_carrier():
    message = frames.Message("uplane", rtcid=1)
    message.sections = [frames.USection(1, 2, 0, 9, 1, [(0, [1] * 24)] * 6)]
    parsed = frames.parse(frames.build(message), 6)
    assert parsed.status == "ok"
    assert len(parsed.sections[0].prbs) == 6


def test_errors_end_the_frame():
    message = frames.Message("cplane", rtcid=1)
    message.sections = [frames.CSection(1, 0, 4, 0xFFF, 1), frames.CSection(2, 4, 4, 0xFFF, 1, ef=1)]
    parsed = frames.parse(frames.build(message), 273)
    assert parsed.status == "errored"
    assert len(parsed.sections) == 1

    message.sections = [frames.CSection(1, 0, 4, 0xFFF, 1)]
    message.section_type = 3
    assert frames.parse(frames.build(message), 273).status == "errored"

    message = frames.Message("uplane", rtcid=1)
    message.sections = [frames.USection(1, 0, 3, 9, 1, [(0, [1] * 24)] * 3)]
    data = frames.build(message)
    parsed = frames.parse(data[:-10], 273)
    assert parsed.status == "errored"
    assert len(parsed.sections[0].prbs) == 2

    message.sections = [frames.USection(1, 0, 1, 9, 1, [(0, [1] * 24)]),
                        frames.USection(2, 1, 1, 9, 2, [])]
    parsed = frames.parse(frames.build(message), 273)
    assert parsed.status == "errored"
    assert len(parsed.sections) == 1

    message.sections = [frames.USection(1, 0, 1, 9, 1, [(0, [1] * 24)], sym_inc=1)]
    parsed = frames.parse(frames.build(message), 273)
    assert parsed.status == "errored"
    assert parsed.sections == []

    message = frames.Message("cplane", rtcid=1)
    message.sections = [frames.CSection(1, 0, 4, 0xFFF, 1)]
    data = frames.build(message, payload_extra=4)
    assert frames.parse(data, 273).status == "errored"


def test_other_kinds():
    message = frames.Message("uplane", rtcid=1)
    message.sections = [frames.USection(1, 0, 1, 9, 1, [(0, [1] * 24)])]
    data = bytearray(frames.build(message))
    changed = bytearray(data)
    changed[12:14] = b"\x08\x00"
    assert frames.parse(bytes(changed), 273).kind == "other"
    changed = bytearray(data)
    changed[14] = 0x20
    assert frames.parse(bytes(changed), 273).kind == "other"
    changed = bytearray(data)
    changed[14] = 0x11
    assert frames.parse(bytes(changed), 273).kind == "other"
    changed = bytearray(data)
    changed[15] = 5
    assert frames.parse(bytes(changed), 273).kind == "other"


def test_beats():
    data = bytes(range(61))
    beats = frames.beats(data)
    assert len(beats) == 8
    assert beats[0] == (0x0706050403020100, 0xFF, False)
    assert beats[-1] == (0x3C3B3A3938, 0x1F, True)
