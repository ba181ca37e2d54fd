# ----------------------------------------------------------------------------
# converter.py  Converter signal, decimation, AGC and snapshot samples
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from pn_code import CODE_I, CODE_Q, PERIOD

PHASE_PERIOD = 48 * 65536
CYCLES_PER_CHIP = 96
EDGE_CYCLES = 24


@dataclass
class Pilot:
    delay: int          # clk cycles after the counter's zero
    gain_i: int
    gain_q: int


@dataclass
class Signal:
    seed: int = 1
    noise: int = 0      # noise scale in 1/256 of a sum of four bytes
    pilots: list = field(default_factory=list)

    def command(self):
        words = [self.seed, self.noise, len(self.pilots)]
        for pilot in self.pilots:
            words += [pilot.delay, pilot.gain_i, pilot.gain_q]
        return "signal " + " ".join(str(word) for word in words)


# ----------------------------------------------------------------------------
# Converter samples
# ----------------------------------------------------------------------------

def _hash(time, channel, seed):
    value = (time.astype(np.uint64) * 0x9E3779B1 + channel * 0x85EBCA77 + seed) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value


def _noise(time, channel, signal):
    hashed = _hash(time, channel, signal.seed)
    total = ((hashed & 0xFF) + ((hashed >> 8) & 0xFF) + ((hashed >> 16) & 0xFF) + (hashed >> 24)).astype(np.int64) - 510
    return (total * signal.noise) >> 8


def converter_samples(signal, times):
    """10-bit I and Q that the converter gives for edges at counter values times."""
    time = np.asarray(times, dtype=np.int64) % PHASE_PERIOD
    value_i = _noise(time, 0, signal)
    value_q = _noise(time, 1, signal)
    for pilot in signal.pilots:
        chip = ((time - pilot.delay) % PHASE_PERIOD) // CYCLES_PER_CHIP
        code_i = 1 - 2 * CODE_I[chip].astype(np.int64)
        code_q = 1 - 2 * CODE_Q[chip].astype(np.int64)
        value_i = value_i + pilot.gain_i * code_i - pilot.gain_q * code_q
        value_q = value_q + pilot.gain_i * code_q + pilot.gain_q * code_i
    return np.clip(value_i, -512, 511), np.clip(value_q, -512, 511)


# ----------------------------------------------------------------------------
# Snapshot: decimation, shift, saturation
# ----------------------------------------------------------------------------

@dataclass
class Snapshot:
    stamp: int
    length: int
    shift: int
    sample_i: np.ndarray
    sample_q: np.ndarray
    over: int
    small: int

    @property
    def p0(self):
        return ((self.stamp + 24) // 48) % 65536

    @property
    def phase(self):
        return (self.stamp + 24) % 48


def take_snapshot(signal, stamp, length, shift):
    edges = stamp + EDGE_CYCLES * np.arange(2 * length, dtype=np.int64)
    value_i, value_q = converter_samples(signal, edges)
    pair_i = value_i[0::2] + value_i[1::2]
    pair_q = value_q[0::2] + value_q[1::2]
    scaled_i = pair_i >> shift
    scaled_q = pair_q >> shift
    sample_i = np.clip(scaled_i, -7, 7)
    sample_q = np.clip(scaled_q, -7, 7)
    over = int(np.sum(np.abs(scaled_i) > 7) + np.sum(np.abs(scaled_q) > 7))
    small = int(np.sum(np.abs(sample_i) < 2) + np.sum(np.abs(sample_q) < 2))
    return Snapshot(stamp % PHASE_PERIOD, length, shift, sample_i, sample_q, over, small)


def next_agc_shift(snapshot):
    shift = snapshot.shift
    if snapshot.over > snapshot.length // 8 and shift < 10:
        return shift + 1
    if snapshot.small > snapshot.length and shift > 0:
        return shift - 1
    return shift
