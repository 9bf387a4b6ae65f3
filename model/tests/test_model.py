import bfp
import fha_model
import frames
import gold
import pilots
import symbols

CONFIG = (1 << 12) | 8
ALL_ONES = (1 << 128) - 1


def analyzer():
    model = fha_model.Analyzer()
    model.write(0x001, CONFIG)
    for port in range(fha_model.PORTS):
        model.write(0x100 * (port + 1) + 0x01, CONFIG)
        model.write(0x100 * (port + 1) + 0x00, (1 << 16) | 0x10 + port)
    return model


def hypothesis_register(n_id, family=0, offset=0, scrambling=0):
    return pilots.Hypothesis(n_id, scrambling, offset, family, 1).register()


def pilot_elements(hypothesis, symbol, rb, amplitude, num_rb=8, mu=1):
    sequence = gold.sequence(pilots.c_init(hypothesis, symbol, mu), pilots.SEQUENCE_LENGTH)
    elements = []
    for subcarrier in range(12):
        index = pilots.pilot_index(hypothesis.family, hypothesis.offset, rb, subcarrier, num_rb)
        if index is None:
            elements.append((0, 0))
        else:
            a, b = pilots.pilot(sequence, index)
            elements.append((amplitude * a, amplitude * b))
    return elements


def uplane(port, symbol, start, blocks):
    # blocks is a list of 12 (I, Q) pairs per RB, sent uncompressed
    frame, subframe, slot, number = symbols.unpack(symbol)
    message = frames.Message("uplane", rtcid=0x10 + port, frame_id=frame, subframe_id=subframe,
                             slot_id=slot, symbol_id=number)
    prbs = [(0, [value for pair in elements for value in pair]) for elements in blocks]
    message.sections = [frames.USection(1, start, len(blocks), 0, 0, prbs)]
    return frames.build(message)


def cplane(port, symbol, sections):
    frame, subframe, slot, number = symbols.unpack(symbol)
    message = frames.Message("cplane", rtcid=0x10 + port, frame_id=frame, subframe_id=subframe,
                             slot_id=slot, symbol_id=number)
    message.sections = sections
    return frames.build(message)


def verdicts(beats, port):
    return [(word >> (16 * port)) & 0xFFFF for word, _ in beats]


def following(symbol, count, mu=1):
    for _ in range(count):
        symbol = symbols.successor(symbol, mu)
    return symbol


FLAT = [(100, -50)] * 12


def test_first_strobe_resynchronizes():
    model = analyzer()
    start = symbols.pack(10, 3, 1, 6)
    beats = model.strobe(start)
    assert [word for word, _ in beats] == [ALL_ONES] * 8
    assert [last for _, last in beats] == [False] * 7 + [True]
    assert [slot.symbol for slot in model.window] == [following(start, 1), following(start, 2),
                                                      following(start, 3)]
    assert model.read(0x003) == 1
    assert model.read(0x004) == 1


def test_window_across_symbol_13_and_frame_wrap():
    model = analyzer()
    start = symbols.pack(255, 9, 1, 10)
    model.strobe(start)
    expected = [symbols.pack(255, 9, 1, 11), symbols.pack(255, 9, 1, 12), symbols.pack(255, 9, 1, 13),
                symbols.pack(0, 0, 0, 0), symbols.pack(0, 0, 0, 1), symbols.pack(0, 0, 0, 2)]
    for symbol in expected[:3]:
        model.receive(0, uplane(0, symbol, 0, [FLAT]))
    for step, symbol in enumerate(expected[:3]):
        beats = model.strobe(symbol)
        assert verdicts(beats, 0)[0] >> 14 == fha_model.UNEXPECTED
        assert verdicts(beats, 1)[0] == 0
        assert [slot.symbol for slot in model.window] == expected[step + 1:step + 4]
        model.receive(0, uplane(0, expected[step + 3], 0, [FLAT]))
    assert model.read(0x004) == 1
    assert model.read(0x140) == 6
    assert model.read(0x144) == 0


def test_unexpected_strobe_resynchronizes_and_clears():
    model = analyzer()
    start = symbols.pack(1, 0, 0, 0)
    model.strobe(start)
    newest = following(start, 3)
    model.receive(2, uplane(2, newest, 0, [FLAT]))
    beats = model.strobe(following(start, 2))
    assert [word for word, _ in beats] == [ALL_ONES] * 8
    assert [slot.symbol for slot in model.window] == [newest, following(start, 4), following(start, 5)]
    beats = model.strobe(newest)
    assert verdicts(beats, 2) == [0] * 8
    assert model.read(0x004) == 2


def test_verdict_classes_and_fields():
    model = analyzer()
    start = symbols.pack(4, 1, 0, 3)
    model.strobe(start)
    symbol = following(start, 1)
    model.receive(0, uplane(0, symbol, 2, [FLAT]))
    model.receive(2, uplane(2, symbol, 2, [FLAT]))
    model.receive(0, cplane(0, symbol, [frames.CSection(1, 2, 1, 0x00F, 1)]))
    model.receive(1, cplane(1, symbol, [frames.CSection(1, 0, 4, 0x0F0, 1),
                                        frames.CSection(2, 2, 0, 0x001, 1)]))
    beats = model.strobe(symbol)
    assert verdicts(beats, 0)[2] >> 14 == fha_model.MATCH
    assert verdicts(beats, 1)[2] == (fha_model.MISSING << 14) | (1 << 12)
    assert verdicts(beats, 1)[1] == fha_model.MISSING << 14
    assert verdicts(beats, 1)[7] == fha_model.MISSING << 14
    assert verdicts(beats, 2)[2] >> 14 == fha_model.UNEXPECTED
    assert verdicts(beats, 3)[2] == fha_model.IDLE
    assert verdicts(beats, 0)[3] == fha_model.IDLE
    assert model.map == {}
    assert model.read(0x006) == 3


def test_matching_pilots_score_192():
    model = analyzer()
    ids = [11, 12, 13, 14]
    for h, n_id in enumerate(ids):
        model.write(0x110 + h, hypothesis_register(n_id))
    start = symbols.pack(0, 0, 0, 0)
    model.strobe(start)
    symbol = following(start, 1)
    target = pilots.Hypothesis(ids[3], 0, 0, 0, 1)
    blocks = [pilot_elements(target, symbol, rb, 1024) for rb in range(8)]
    model.receive(0, uplane(0, symbol, 0, blocks))
    for rb in range(8):
        record = model.read_record(0, symbol, rb)
        assert record >> 63 == 1
        assert (record >> 54) & 0xFF == symbol & 0xFF
        assert (record >> 50) & 0xF == 12
        assert (record >> 45) & 0x1F == 3
        assert (record >> 37) & 0xFF == 192
        # 6 pilots of power 2 x 1024^2: msb 23, next bit set
        assert (record >> 13) & 0xFFFF == (23 << 10) | 512
        assert record & 0x1FFF == 0
    beats = model.strobe(symbol)
    for value in verdicts(beats, 0):
        assert value >> 14 == fha_model.UNEXPECTED
        assert (value >> 7) & 0x1F == 3
        assert value & 0x7F > 0


def test_lg_and_metric():
    assert [pilots.lg(v) for v in (0, 1, 2, 3, 12, 31, 1 << 20)] == [0, 0, 16, 24, 56, 79, 320]
    assert pilots.metric((12288, 0), 12 << 20, 0) == 192
    assert pilots.metric((0, 12288), 12 << 20, 0) == 192
    assert pilots.metric((1, 0), 0, 0) == 0
    assert pilots.metric((0, 0), 1 << 30, 0) == 0
    assert pilots.metric((1 << 20, 1 << 20), 1, 2) == 255


def test_ranking():
    assert pilots.rank([5, 9, 9, 2], [1, 1, 1, 1]) == (1, 9, 9)
    assert pilots.rank([5, 9, 9, 2], [1, 0, 1, 1]) == (2, 9, 5)
    assert pilots.rank([5, 9], [0, 0]) == (0, 0, 0)
    assert pilots.rank([0, 7], [0, 1]) == (1, 7, 0)


def test_pilot_patterns():
    type1 = [pilots.pilot_index(0, 1, 2, sc, 273) for sc in range(12)]
    assert type1 == [None, 12, None, 13, None, 14, None, 15, None, 16, None, 17]
    type2 = [pilots.pilot_index(1, 2, 1, sc, 273) for sc in range(12)]
    assert type2 == [None, None, 4, 5, None, None, None, None, 6, 7, None, None]
    crs = [pilots.pilot_index(2, 3, 5, sc, 100) for sc in range(12)]
    assert crs == [None, None, None, 20, None, None, None, None, None, 21, None, None]


def test_errored_uplane_flags_the_symbol():
    model = analyzer()
    start = symbols.pack(9, 9, 1, 13)
    model.strobe(start)
    symbol = following(start, 1)
    data = uplane(5, symbol, 0, [FLAT, FLAT, FLAT])
    model.receive(5, data[:-20], error=True)
    assert model.read(0x641) == 1
    assert model.read_record(5, symbol, 0) >> 62 == 0b11
    assert model.read_record(5, symbol, 2) == 0
    beats = model.strobe(symbol)
    values = verdicts(beats, 5)
    assert values[0] >> 13 == (fha_model.UNEXPECTED << 1) | 1
    assert values[1] >> 13 == (fha_model.UNEXPECTED << 1) | 1
    assert values[2] >> 13 == 1
    assert verdicts(beats, 4) == [0] * 8


def test_errored_cplane_is_cancelled():
    model = analyzer()
    start = symbols.pack(0, 0, 0, 0)
    model.strobe(start)
    symbol = following(start, 1)
    sections = [frames.CSection(1, 0, 2, 0xFFF, 1), frames.CSection(2, 4, 2, 0xFFF, 1)]
    model.receive(3, cplane(3, symbol, sections), error=True)
    assert model.read(0x446) == 2
    assert model.read(0x441) == 1
    assert verdicts(model.strobe(symbol), 3) == [0] * 8


def test_descriptor_waits_for_its_symbol():
    model = analyzer()
    start = symbols.pack(0, 0, 1, 12)
    model.strobe(start)
    later = following(start, 4)
    model.receive(6, cplane(6, following(start, 3), [frames.CSection(1, 1, 1, 0x800, 2)]))
    model.receive(6, cplane(6, later, [frames.CSection(2, 3, 0, 0x400, 1)]))
    assert len(model.pending) == 2
    model.strobe(following(start, 1))
    assert model.pending == []
    model.strobe(following(start, 2))
    beats = model.strobe(following(start, 3))
    assert verdicts(beats, 6)[1] == fha_model.MISSING << 14
    beats = model.strobe(later)
    assert [v >> 14 for v in verdicts(beats, 6)] == [0, 2, 0, 2, 2, 2, 2, 2]
    assert verdicts(beats, 6)[1] == fha_model.MISSING << 14
    assert model.read(0x006) == 2


def test_late_records_and_descriptors_are_dropped():
    model = analyzer()
    start = symbols.pack(0, 0, 0, 0)
    model.strobe(start)
    closed = following(start, 1)
    model.strobe(closed)
    model.receive(1, uplane(1, closed, 0, [FLAT, FLAT]))
    model.receive(1, cplane(1, closed, [frames.CSection(1, 0, 1, 0xFFF, 1)]))
    assert model.read(0x244) == 2
    assert model.read(0x007) == 1
    assert model.pending == []


def test_other_streams_are_skipped():
    model = analyzer()
    model.strobe(symbols.pack(0, 0, 0, 0))
    symbol = symbols.pack(0, 0, 0, 1)
    model.receive(0, uplane(1, symbol, 0, [FLAT]))
    model.write(0x100, 0x10)
    model.receive(0, uplane(0, symbol, 0, [FLAT]))
    assert model.read(0x143) == 2
    assert model.read(0x140) == 0
    assert model.ports[0].grid == {}


def test_registers():
    model = fha_model.Analyzer()
    assert model.read(0x000) == 0x46484131
    assert model.read(0x001) == 0x1111
    assert model.read(0x100) == 0x10000
    assert model.read(0x801) == 0x1111
    assert model.read(0x900) == 0
    assert model.read(0x00F) == 0
    assert model.read(0x147) is None
    model.write(0x213, 0xFFFFFFFF)
    assert model.read(0x213) == 0xFE00FFFF
    model.write(0x000, 5)
    assert model.read(0x000) == 0x46484131
    model.core_reset()
    assert model.read(0x213) == 0


def test_descriptor_word():
    descriptor = fha_model.Descriptor(0, symbols.pack(1, 2, 3, 4), 272, 1, 0xABC, 14)
    word = descriptor.word()
    assert word >> 40 == symbols.pack(1, 2, 3, 4)
    assert (word >> 30) & 0x3FF == 272
    assert (word >> 22) & 0xFF == 1
    assert (word >> 10) & 0xFFF == 0xABC
    assert (word >> 6) & 0xF == 14


def test_decompressed_values_reach_the_record():
    model = analyzer()
    start = symbols.pack(0, 0, 0, 0)
    model.strobe(start)
    symbol = following(start, 1)
    message = frames.Message("uplane", rtcid=0x10, symbol_id=1)
    mantissas = [255, -256] * 12
    message.sections = [frames.USection(1, 0, 1, 9, 1, [(7, mantissas)])]
    model.receive(0, frames.build(message))
    values = [bfp.decompress(m, 7) for m in mantissas]
    power = sum(v * v for v in values)
    assert values[:2] == [32640, -32768]
    record = model.read_record(0, symbol, 0)
    assert (record >> 13) & 0xFFFF == pilots.power_field(power)
    assert pilots.power_field(power) >> 10 == power.bit_length() - 1


def test_numprb_zero_records_only_inside_the_carrier():
    model = analyzer()
    start = symbols.pack(0, 0, 0, 0)
    model.strobe(start)
    symbol = following(start, 1)
    message = frames.Message("uplane", rtcid=0x17, symbol_id=1)
    message.sections = [frames.USection(1, 2, 0, 9, 1, [(0, [1, 1] * 12)] * 8)]
    model.receive(7, frames.build(message))
    assert sorted(model.ports[7].grid[symbol]) == [2, 3, 4, 5, 6, 7]
    assert model.read(0x848) == 1
    assert model.read(0x841) == 0


def test_unsupported_compression_ends_the_frame_as_errored():
    model = analyzer()
    start = symbols.pack(0, 0, 0, 0)
    model.strobe(start)
    symbol = following(start, 1)
    message = frames.Message("uplane", rtcid=0x11, symbol_id=1)
    message.sections = [frames.USection(1, 0, 1, 9, 1, [(0, [1, 1] * 12)]),
                        frames.USection(2, 1, 1, 9, 3, [])]
    model.receive(1, frames.build(message))
    assert model.read(0x240) == 1
    assert model.read(0x241) == 1
    assert model.read(0x243) == 0
    values = verdicts(model.strobe(symbol), 1)
    assert values[0] >> 13 == (fha_model.UNEXPECTED << 1) | 1
    assert values[1] >> 13 == 1
