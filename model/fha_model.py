from dataclasses import dataclass, field

import bfp
import frames
import gold
import pilots
import symbols

PORTS = 8
HYPOTHESES = 16
MAX_RB = 273
SLOTS = 3

IDLE = 0
MATCH = 1
MISSING = 2
UNEXPECTED = 3
NO_WINDOW = 0xFFFF

TOP_ID = 0x46484131
CONFIG_RESET = 0x00001111
CONTROL_RESET = 0x00010000
CONFIG_MASK = 0x71FF
CONTROL_MASK = 0x1FFFF
HYP_MASK = 0xFE00FFFF

# registers whose value depends on cycle timing read as None
TOP_COUNTERS = {0x003: "strobes", 0x004: "resyncs", 0x006: "desc_taken", 0x007: "desc_dropped"}
TOP_TIMED = (0x002, 0x005, 0x008)
PORT_COUNTERS = {0x40: "frames", 0x41: "errored", 0x43: "skipped", 0x44: "rec_dropped",
                 0x46: "desc_cancelled", 0x48: "sections"}
PORT_TIMED = (0x42, 0x45, 0x47, 0x49)


def num_rb_of(config):
    return config & 0x1FF


def mu_of(config):
    return (config >> 12) & 7


@dataclass
class Descriptor:
    port: int
    symbol: int
    start: int
    count: int
    mask: int
    num_symbol: int
    pending: list = field(default_factory=list)
    lost: bool = False

    def word(self):
        # field positions of the descriptor stream between partition and top
        return ((self.symbol << 40) | (self.start << 30) | (self.count << 22) | (self.mask << 10)
                | (self.num_symbol << 6))


@dataclass
class Slot:
    symbol: int
    index: int
    open: bool = True


@dataclass
class Port:
    control: int = CONTROL_RESET
    carrier: int = CONFIG_RESET
    hypotheses: list = field(default_factory=lambda: [0] * HYPOTHESES)
    counters: dict = field(default_factory=lambda: dict.fromkeys(PORT_COUNTERS.values(), 0))
    grid: dict = field(default_factory=dict)
    errored: set = field(default_factory=set)


class Analyzer:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.config = CONFIG_RESET
        self.ports = [Port() for _ in range(PORTS)]
        self.counters = dict.fromkeys(TOP_COUNTERS.values(), 0)
        self.window = []
        self.map = {}
        self.pending = []

    @property
    def num_rb(self):
        return num_rb_of(self.config)

    @property
    def mu(self):
        return mu_of(self.config)

    # window

    def _slot(self, symbol):
        for slot in self.window:
            if slot.symbol == symbol:
                return slot
        return None

    def _is_open(self, symbol):
        slot = self._slot(symbol)
        return slot is not None and slot.open

    def _is_later(self, symbol):
        # a symbol less than half the numbering period past the newest one is taken as later
        if not self.window:
            return True
        ahead = symbols.distance(self.window[-1].symbol, symbol, self.mu)
        return 0 < ahead < symbols.period(self.mu) // 2

    def _clear(self, symbol):
        self.map.pop(symbol, None)
        for port in self.ports:
            port.grid.pop(symbol, None)
            port.errored.discard(symbol)

    def _enter(self, symbol, index):
        self.window.append(Slot(symbol, index))
        self._serve_pending()

    def strobe(self, symbol):
        self.counters["strobes"] += 1
        if self.window and self.window[0].symbol == symbol:
            oldest = self.window[0]
            oldest.open = False
            words = [self._verdict_word(symbol, rb) for rb in range(self.num_rb)]
            self._clear(symbol)
            self.window.pop(0)
            self._enter(symbols.successor(self.window[-1].symbol, self.mu), oldest.index)
        else:
            self.counters["resyncs"] += 1
            words = [int.from_bytes(b"\xff" * 16, "little")] * self.num_rb
            for slot in self.window:
                self._clear(slot.symbol)
            self.window = []
            following = symbol
            for index in range(SLOTS):
                following = symbols.successor(following, self.mu)
                self._enter(following, index)
        return [(word, rb == self.num_rb - 1) for rb, word in enumerate(words)]

    # verdicts

    def verdict(self, port_index, symbol, rb):
        port = self.ports[port_index]
        record = port.grid.get(symbol, {}).get(rb, 0)
        has_record = (record >> 63) & 1 and ((record >> 54) & 0xFF) == symbols.tag(symbol)
        field_value = self.map.get(symbol, {}).get(rb, [0] * PORTS)[port_index]
        allocated = (field_value >> 15) & 1
        if has_record:
            kind = MATCH if allocated else UNEXPECTED
        else:
            kind = MISSING if allocated else IDLE
        value = (kind << 14) | ((symbol in port.errored) << 13) | (((field_value >> 14) & 1) << 12)
        if has_record:
            best = (record >> 45) & 0x1F
            margin = ((record >> 37) & 0xFF) - ((record >> 29) & 0xFF)
            value |= (best << 7) | min(margin, 127)
        return value

    def _verdict_word(self, symbol, rb):
        word = 0
        for port_index in range(PORTS):
            word |= self.verdict(port_index, symbol, rb) << (16 * port_index)
        return word

    def read_record(self, port_index, symbol, rb):
        port = self.ports[port_index]
        record = port.grid.get(symbol, {}).get(rb, 0)
        if record and symbol in port.errored:
            record |= 1 << 62
        return record

    # fronthaul

    def receive(self, port_index, frame, error=False):
        # frame holds the bytes that reach the parser, and error stands for the MAC flag
        # or a cut by the elastic buffer (full rule or reset), which end a frame alike
        port = self.ports[port_index]
        num_rb = num_rb_of(port.carrier)
        message = frames.parse(frame, num_rb)
        measured = (port.control >> 16) & 1 and message.kind != "other" and message.rtcid == port.control & 0xFFFF
        if not measured:
            port.counters["skipped"] += 1
            return message
        if message.kind == "uplane":
            self._uplane(port, message)
        port.counters["frames"] += 1
        failed = error or message.status == "errored"
        if failed:
            port.counters["errored"] += 1
        if message.kind == "uplane" and failed and self._is_open(message.symbol):
            port.errored.add(message.symbol)
        if message.kind == "cplane" and failed:
            port.counters["desc_cancelled"] += len(message.sections)
        if message.kind == "cplane" and not failed:
            for section in message.sections:
                self._descriptor(port_index, message.symbol, section)
        return message

    def _uplane(self, port, message):
        num_rb = num_rb_of(port.carrier)
        mu = mu_of(port.carrier)
        hypotheses = [pilots.Hypothesis.from_register(value) for value in port.hypotheses]
        sequences = []
        for hypothesis in hypotheses:
            if hypothesis.enable and hypothesis.family in pilots.PILOTS_PER_RB:
                c_init = pilots.c_init(hypothesis, message.symbol, mu)
                sequences.append(gold.sequence(c_init, pilots.SEQUENCE_LENGTH))
            else:
                sequences.append(None)
        for section in message.sections:
            for position, (exponent, mantissas) in enumerate(section.prbs):
                rb = section.start_prb + position
                if rb >= num_rb:
                    continue
                if not self._is_open(message.symbol):
                    port.counters["rec_dropped"] += 1
                    continue
                values = [bfp.decompress(mantissa, exponent) for mantissa in mantissas]
                elements = [(values[2 * k], values[2 * k + 1]) for k in range(bfp.RE_PER_PRB)]
                record = pilots.record(message.symbol, elements, rb, hypotheses, sequences, num_rb)
                port.grid.setdefault(message.symbol, {})[rb] = record
            expected = section.num_prb if section.num_prb else num_rb
            if len(section.prbs) == expected:
                port.counters["sections"] += 1

    # descriptors and map

    def _descriptor(self, port_index, symbol, section):
        covered = []
        following = symbol
        for _ in range(section.num_symbol):
            covered.append(following)
            following = symbols.successor(following, self.mu)
        descriptor = Descriptor(port_index, symbol, section.start_prb, section.num_prb, section.re_mask,
                                section.num_symbol, covered)
        self.pending.append(descriptor)
        self._serve_pending()

    def _serve_pending(self):
        waiting = []
        for descriptor in self.pending:
            remaining = []
            for symbol in descriptor.pending:
                if self._is_open(symbol):
                    self._expand(descriptor, symbol)
                elif self._slot(symbol) is None and self._is_later(symbol):
                    remaining.append(symbol)
                else:
                    descriptor.lost = True
            descriptor.pending = remaining
            if remaining:
                waiting.append(descriptor)
            elif descriptor.lost:
                self.counters["desc_dropped"] += 1
            else:
                self.counters["desc_taken"] += 1
        self.pending = waiting

    def _expand(self, descriptor, symbol):
        last = descriptor.start + descriptor.count if descriptor.count else self.num_rb
        for rb in range(descriptor.start, min(last, self.num_rb)):
            word = self.map.setdefault(symbol, {}).setdefault(rb, [0] * PORTS)
            value = word[descriptor.port]
            if value & 0x8000:
                value |= 0x4000
            word[descriptor.port] = value | 0x8000 | descriptor.mask

    # registers

    def read(self, address):
        if address == 0x000:
            return TOP_ID
        if address == 0x001:
            return self.config
        if address in TOP_COUNTERS:
            return self.counters[TOP_COUNTERS[address]] & 0xFFFFFFFF
        if address in TOP_TIMED:
            return None
        port_index = (address >> 8) - 1
        offset = address & 0xFF
        if not 0 <= port_index < PORTS:
            return 0
        port = self.ports[port_index]
        if offset == 0x00:
            return port.control
        if offset == 0x01:
            return port.carrier
        if 0x10 <= offset < 0x10 + HYPOTHESES:
            return port.hypotheses[offset - 0x10]
        if offset in PORT_COUNTERS:
            return port.counters[PORT_COUNTERS[offset]] & 0xFFFFFFFF
        if offset in PORT_TIMED:
            return None
        return 0

    def write(self, address, value):
        if address == 0x001:
            self.config = value & CONFIG_MASK
            return
        port_index = (address >> 8) - 1
        offset = address & 0xFF
        if not 0 <= port_index < PORTS:
            return
        port = self.ports[port_index]
        if offset == 0x00:
            port.control = value & CONTROL_MASK
        elif offset == 0x01:
            port.carrier = value & CONFIG_MASK
        elif 0x10 <= offset < 0x10 + HYPOTHESES:
            port.hypotheses[offset - 0x10] = value & HYP_MASK
