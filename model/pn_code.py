# ----------------------------------------------------------------------------
# pn_code.py  IS-95 short PN codes with the inserted zero
# ----------------------------------------------------------------------------

import numpy as np

PERIOD = 32768
LFSR_PERIOD = 32767

# Feedback taps as delays of the recurrences
TAPS_I = (15, 10, 8, 7, 6, 2)
TAPS_Q = (15, 12, 11, 10, 9, 5, 4, 3)


def lfsr_sequence(taps, length=LFSR_PERIOD):
    bits = [0] * 14 + [1]
    while len(bits) < length + 15:
        n = len(bits)
        value = 0
        for tap in taps:
            value ^= bits[n - tap]
        bits.append(value)
    return bits


def short_code(taps):
    """Chips 0 to 32,767: the sequence that follows the inserted zero."""
    bits = lfsr_sequence(taps)[:LFSR_PERIOD]
    doubled = bits + bits

    # chip 0 follows the run of 14 zeros
    run = 0
    for index, bit in enumerate(doubled):
        run = run + 1 if bit == 0 else 0
        if run == 14:
            start = (index + 1) % LFSR_PERIOD
            break
    chips = doubled[start:start + LFSR_PERIOD] + [0]
    assert chips[0] == 1
    assert chips[PERIOD - 15:] == [0] * 15
    return np.array(chips, dtype=np.uint8)


CODE_I = short_code(TAPS_I)
CODE_Q = short_code(TAPS_Q)


# ----------------------------------------------------------------------------
# Jump to any chip by squaring the state transition
# ----------------------------------------------------------------------------

def _step_matrix(taps):
    # state vector s[k] = bit(n - 15 + k), k = 0..14; next state shifts by one
    matrix = np.zeros((15, 15), dtype=np.uint8)
    for k in range(14):
        matrix[k, k + 1] = 1
    for tap in taps:
        matrix[14, 15 - tap] ^= 1
    return matrix


def _matrix_power(matrix, exponent):
    result = np.eye(15, dtype=np.uint8)
    square = matrix.copy()
    while exponent:
        if exponent & 1:
            result = (result @ square) % 2
        square = (square @ square) % 2
        exponent >>= 1
    return result.astype(np.uint8)


def lfsr_state_at_chip(taps, chip):
    """Fifteen chips ending just before chip (chip in 1..32,752), by squaring."""
    code = CODE_I if taps == TAPS_I else CODE_Q
    start = code[:15].astype(np.uint8)
    # state after chips 0..14 is the window at chip 15; advance by chip - 15
    power = _matrix_power(_step_matrix(taps), (chip - 15) % LFSR_PERIOD)
    return (power @ start) % 2


def chips_from_jump(taps, chip, count):
    """count chips from chip, generated from a jumped state, with the zero inserted."""
    code = CODE_I if taps == TAPS_I else CODE_Q
    out = []
    position = chip % PERIOD
    while len(out) < count:
        if position >= 15 and position < PERIOD - 1:
            state = list(lfsr_state_at_chip(taps, position))
            while len(out) < count and position < PERIOD - 1:
                value = 0
                n = len(state)
                for tap in taps:
                    value ^= int(state[n - tap])
                state.append(value)
                out.append(value)
                position += 1
        else:
            out.append(int(code[position]))
            position += 1
        position %= PERIOD
    return np.array(out, dtype=np.uint8)


def self_check():
    for taps, code in ((TAPS_I, CODE_I), (TAPS_Q, CODE_Q)):
        assert int(code.sum()) == 16384
        for chip in (15, 16, 1000, 32752, 32740, 20000, 32767, 0, 5):
            got = chips_from_jump(taps, chip, 64)
            want = code[(np.arange(64) + chip) % PERIOD]
            assert np.array_equal(got, want), (taps, chip)


if __name__ == "__main__":
    self_check()
    print("PN codes: jump matches brute force")
    print("I chips 0..15:", "".join(map(str, CODE_I[:16])))
    print("Q chips 0..15:", "".join(map(str, CODE_Q[:16])))
