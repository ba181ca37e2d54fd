# ----------------------------------------------------------------------------
# search.py  Passes, accumulation and the local-peak sorter
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from pn_code import CODE_I, CODE_Q, PERIOD

SLICES = 8
CHIPS = 12 * SLICES
PASS_SAMPLES = 24 * SLICES + 1022
OFFSETS = 1024
ENERGY_MAX = (1 << 24) - 1
ENTRIES = 16


@dataclass
class Search:
    ident: int
    base: int
    windows: int
    coherent: int
    intervals: int
    shift: int

    @property
    def span(self):
        return 24 * SLICES * self.coherent + 1023

    def passes(self):
        return self.windows * self.coherent * self.intervals


def interval_count(length, search):
    return length // search.span


# ----------------------------------------------------------------------------
# One pass: 1,024 correlations from one segment
# ----------------------------------------------------------------------------

def correlate(snapshot, first_sample, first_chip):
    """I(k) and Q(k), k = 0..1023, for the pass starting at first_sample and first_chip."""
    samples = slice(first_sample, first_sample + PASS_SAMPLES)
    sample_i = snapshot.sample_i[samples].astype(np.int64)
    sample_q = snapshot.sample_q[samples].astype(np.int64)
    assert len(sample_i) == PASS_SAMPLES, "pass runs past the snapshot"
    chips = (first_chip + np.arange(CHIPS)) % PERIOD
    code_i = 1 - 2 * CODE_I[chips].astype(np.int64)
    code_q = 1 - 2 * CODE_Q[chips].astype(np.int64)
    total_i = np.zeros(OFFSETS, dtype=np.int64)
    total_q = np.zeros(OFFSETS, dtype=np.int64)
    for chip in range(CHIPS):
        tap_i = sample_i[2 * chip:2 * chip + OFFSETS]
        tap_q = sample_q[2 * chip:2 * chip + OFFSETS]
        total_i += code_i[chip] * tap_i + code_q[chip] * tap_q
        total_q += code_i[chip] * tap_q - code_q[chip] * tap_i
    assert np.all(np.abs(total_i) < 2048) and np.all(np.abs(total_q) < 2048)
    return total_i, total_q


def interval_energy(snapshot, slot_sample, window_offset, search):
    """Energy of one interval of one window, after its M segments."""
    parity = (snapshot.p0 + slot_sample - window_offset) % 2
    first_sample = slot_sample + parity
    first_chip = ((snapshot.p0 + first_sample - window_offset) % 65536) // 2
    sum_i = np.zeros(OFFSETS, dtype=np.int64)
    sum_q = np.zeros(OFFSETS, dtype=np.int64)
    for segment in range(search.coherent):
        part_i, part_q = correlate(snapshot, first_sample + 24 * SLICES * segment, first_chip + 12 * SLICES * segment)
        sum_i += part_i
        sum_q += part_q
    assert np.all(np.abs(sum_i) < 32768) and np.all(np.abs(sum_q) < 32768)
    return np.minimum((sum_i * sum_i + sum_q * sum_q) >> search.shift, ENERGY_MAX)


def window_energies(snapshots, window, search):
    """Final energies, counts and phase of one window; snapshots are the window's, in order of use."""
    window_offset = (search.base + OFFSETS * window) % 65536
    per_snapshot = interval_count(snapshots[0].length, search)
    energy = np.zeros(OFFSETS, dtype=np.int64)
    saturated = False
    largest = 0
    for interval in range(search.intervals):
        if search.intervals <= per_snapshot:
            snapshot = snapshots[0]
            slot = interval
        else:
            snapshot = snapshots[interval // per_snapshot]
            slot = interval % per_snapshot
        assert search.span * (slot + 1) <= snapshot.length
        value = interval_energy(snapshot, slot * search.span, window_offset, search)
        largest = max(largest, int(value.max()))
        total = energy + value
        saturated |= bool(np.any(total > ENERGY_MAX))
        energy = np.minimum(total, ENERGY_MAX)
    return energy, saturated, largest


# ----------------------------------------------------------------------------
# Local-peak test and the list of 16
# ----------------------------------------------------------------------------

def sort_peaks(energies, offsets, counts, phases):
    entries = []
    last = len(energies) - 1
    for index in range(len(energies)):
        before = energies[index - 1] if index > 0 else 0
        after = energies[index + 1] if index < last else 0
        value = energies[index]
        if not (value >= before and value > after):
            continue
        if len(entries) == ENTRIES and value <= entries[-1][1]:
            continue
        position = len(entries)
        while position > 0 and entries[position - 1][1] < value:
            position -= 1
        entries.insert(position, (int(offsets[index]), int(value), int(counts[index]), int(phases[index])))
        del entries[ENTRIES:]
    return entries


def run_search(search, window_snapshots):
    """Entries of the REPORT; window_snapshots[w] lists the snapshots of window w."""
    energies, offsets, phases = [], [], []
    saturated = False
    largest = 0
    for window in range(search.windows):
        energy, hit, peak = window_energies(window_snapshots[window], window, search)
        saturated |= hit
        largest = max(largest, peak)
        energies.append(energy)
        base = (search.base + OFFSETS * window) % 65536
        offsets.append((base + np.arange(OFFSETS)) % 65536)
        phases.append(np.full(OFFSETS, window_snapshots[window][0].phase))
    energies = np.concatenate(energies)
    counts = np.full(len(energies), search.intervals)
    entries = sort_peaks(energies, np.concatenate(offsets), counts, np.concatenate(phases))
    return entries, energies, saturated, largest
