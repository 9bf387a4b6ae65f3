from dataclasses import dataclass

import gold
import symbols

DMRS_TYPE1 = 0
DMRS_TYPE2 = 1
CRS = 2
PILOTS_PER_RB = {DMRS_TYPE1: 6, DMRS_TYPE2: 4, CRS: 2}
LTE_MAX_RB = 110
SEQUENCE_LENGTH = 2 * 6 * 273
METRIC_OFFSET = 192


@dataclass
class Hypothesis:
    n_id: int = 0
    scrambling: int = 0
    offset: int = 0
    family: int = 0
    enable: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFFFF, (value >> 25) & 1, (value >> 26) & 7, (value >> 29) & 3, value >> 31)

    def register(self):
        return (self.enable << 31) | (self.family << 29) | (self.offset << 26) | (self.scrambling << 25) | self.n_id


def pilot_index(family, offset, rb, subcarrier, num_rb):
    # sequence index m of a pilot subcarrier, None where the hypothesis has no pilot
    if family == DMRS_TYPE1:
        if subcarrier % 2 != offset:
            return None
        return 6 * rb + subcarrier // 2
    if family == DMRS_TYPE2:
        if subcarrier % 6 not in (offset, offset + 1):
            return None
        return 4 * rb + 2 * (subcarrier // 6) + subcarrier % 2
    if family == CRS:
        if subcarrier % 6 != offset:
            return None
        index = 2 * rb + subcarrier // 6 + LTE_MAX_RB - num_rb
        if index < 0:
            raise ValueError("LTE CRS needs num_rb of at most 110")
        return index
    return None


def c_init(hypothesis, symbol_number, mu):
    _, subframe, slot, symbol = symbols.unpack(symbol_number)
    if hypothesis.family == CRS:
        return gold.cinit_crs(hypothesis.n_id, subframe, symbol)
    return gold.cinit_nr(hypothesis.n_id, hypothesis.scrambling, subframe, slot, symbol, mu)


def pilot(sequence, index):
    return 1 - 2 * sequence[2 * index], 1 - 2 * sequence[2 * index + 1]


def lg(value):
    if value <= 0:
        return 0
    msb = value.bit_length() - 1
    return 16 * msb + (((value << 4) >> msb) & 0xF)


def metric(correlation, power, family):
    if power == 0:
        return 0
    real = abs(correlation[0])
    imaginary = abs(correlation[1])
    magnitude = max(real, imaginary) + min(real, imaginary) // 2
    value = 2 * lg(magnitude) - lg(power) - lg(2 * PILOTS_PER_RB[family]) + METRIC_OFFSET
    return max(0, min(255, value))


def power_field(power):
    if power == 0:
        return 0
    msb = power.bit_length() - 1
    return (msb << 10) | (((power << 10) >> msb) & 0x3FF)


def correlate(elements, rb, hypothesis, sequence, num_rb):
    # elements are the 12 (I, Q) pairs of one RB
    real = 0
    imaginary = 0
    power = 0
    for subcarrier, (i, q) in enumerate(elements):
        index = pilot_index(hypothesis.family, hypothesis.offset, rb, subcarrier, num_rb)
        if index is None:
            continue
        a, b = pilot(sequence, index)
        real += i * a + q * b
        imaginary += q * a - i * b
        power += i * i + q * q
    return (real, imaginary), power


def rank(metrics, enables):
    # lowest index wins a tie, and a disabled hypothesis is never best
    enabled = [h for h in range(len(metrics)) if enables[h]]
    if not enabled:
        return 0, 0, 0
    best = enabled[0]
    for h in enabled:
        if metrics[h] > metrics[best]:
            best = h
    others = [metrics[h] for h in enabled if h != best]
    second = max(others) if others else 0
    return best, metrics[best], second


def record(symbol_number, elements, rb, hypotheses, sequences, num_rb):
    metrics = []
    for hypothesis, sequence in zip(hypotheses, sequences):
        if not hypothesis.enable or hypothesis.family not in PILOTS_PER_RB:
            metrics.append(0)
            continue
        correlation, power = correlate(elements, rb, hypothesis, sequence, num_rb)
        metrics.append(metric(correlation, power, hypothesis.family))
    best, best_metric, second = rank(metrics, [h.enable for h in hypotheses])
    total_power = sum(i * i + q * q for i, q in elements)
    return ((1 << 63) | (symbols.tag(symbol_number) << 54) | (len(elements) << 50) | (best << 45)
            | (best_metric << 37) | (second << 29) | (power_field(total_power) << 13))
