"""Bit-true reference model of the stcpm detector."""

import sys

import numpy as np

# Signal format

H16 = (4, 5)
ALPHABET = np.array([-3, -1, 1, 3])
GRAY = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
SYMBOL_INDEX = {-3: 0, -1: 1, 1: 2, 3: 3}

PILOT_TX1 = [
    -1, 1, 1, -1, -1, -3, 1, -3,
    -3, 1, -3, -3, -1, 3, -1, 1,
    -3, -3, -3, -3, 1, 1, -1, 1,
    -1, -1, -3, -1, -1, -1, 3, 3,
]
PILOT_TX2 = [
    -3, 1, -3, 3, -1, 1, 3, 1,
    3, -1, 3, 1, 1, -1, 3, 1,
    1, -3, 3, -1, -3, 3, 1, -1,
    1, 3, -1, 3, -3, 1, 1, -3,
]
RUN_IN = {1: [1, 1], 2: [-1, -1]}


def pilot_symbols(tx, pilot_length):
    table = PILOT_TX1 if tx == 1 else PILOT_TX2
    return np.array(RUN_IN[tx] + table * ((pilot_length - 2) // 32))


def phase_steps(symbols):
    return np.array([H16[n % 2] * a for n, a in enumerate(symbols)])


def start_phase(tx, pilot_length):
    return int(phase_steps(pilot_symbols(tx, pilot_length)).sum()) % 32


def q_pulse(t):
    t = np.clip(t, 0.0, 3.0)
    return (t - 3.0 / (2 * np.pi) * np.sin(2 * np.pi * t / 3.0)) / 6.0


def g_pulse(t):
    inside = (t >= 0.0) & (t <= 3.0)
    return np.where(inside, (1.0 - np.cos(2 * np.pi * t / 3.0)) / 6.0, 0.0)


def cpm_phase(symbols, t):
    """Phase in units of pi/16 at times t (symbols), symbol n starting at n."""
    steps = phase_steps(symbols)
    t = np.asarray(t, dtype=float)
    phase = np.zeros_like(t)
    for n, step in enumerate(steps):
        done = t >= n + 3.0
        phase += np.where(done, step, 2 * step * q_pulse(t - n))
    return phase


def cpm_phase_fast(symbols, t):
    """Phase at sorted times t, summing only the symbols still open."""
    steps = phase_steps(symbols)
    theta = np.concatenate([[0], np.cumsum(steps)])
    t = np.asarray(t, dtype=float)
    n = np.clip(np.floor(t).astype(int), 0, len(steps))
    phase = theta[np.clip(n - 2, 0, len(steps))].astype(float)
    for back in range(3):
        index = n - back
        valid = (index >= 0) & (index < len(steps))
        safe = np.clip(index, 0, len(steps) - 1)
        phase += np.where(valid, 2 * steps[safe] * q_pulse(t - safe), 0.0)
    return phase


def cpm_derivative(symbols, t):
    """Time derivative of the phase (pi/16 per symbol time)."""
    steps = phase_steps(symbols)
    t = np.asarray(t, dtype=float)
    rate = np.zeros_like(t)
    for n, step in enumerate(steps):
        rate += 2 * step * g_pulse(t - n)
    return rate


# Principal pulses

PULSE_TAPS = 6


def fit_pulses(symbol_count=20000, seed=1):
    """Least-squares fit of the symbol-dependent pulses, 2 samples a symbol."""
    rng = np.random.default_rng(seed)
    symbols = rng.choice(ALPHABET, symbol_count)
    samples = np.exp(1j * np.pi / 16 * cpm_phase_fast(symbols, np.arange(2 * symbol_count) / 2))
    theta = np.concatenate([[0], np.cumsum(phase_steps(symbols))])[:-1]
    rows = 2 * symbol_count
    design = np.zeros((rows, 2 * 4 * PULSE_TAPS), dtype=complex)
    for n in range(symbol_count):
        column = ((n % 2) * 4 + SYMBOL_INDEX[int(symbols[n])]) * PULSE_TAPS
        for k in range(PULSE_TAPS):
            if 2 * n + k < rows:
                design[2 * n + k, column + k] += np.exp(1j * np.pi * theta[n] / 16)
    keep = slice(16, rows - 16)
    solution, *_ = np.linalg.lstsq(design[keep], samples[keep], rcond=None)
    error = design[keep] @ solution - samples[keep]
    residual = np.sum(np.abs(error) ** 2) / np.sum(np.abs(samples[keep]) ** 2)
    return solution.reshape(2, 4, PULSE_TAPS), residual


def symmetric_pulses(pulses):
    """Impose p(-a) = conj(p(a)), which the fit meets to rounding."""
    mirrored = np.conj(pulses[:, ::-1, :])
    return (pulses + mirrored) / 2


def pilot_reference(tx, samples=128):
    """Pilot waveform and its derivative from pilot symbol 2, 2 samples a symbol."""
    symbols = pilot_symbols(tx, 66)
    t = 2.0 + np.arange(samples) / 2.0
    phase = np.pi / 16 * cpm_phase(symbols, t)
    wave = np.exp(1j * phase)
    rate = np.pi / 16 * cpm_derivative(symbols, t)
    return wave, 1j * rate * wave


def cross_energy(pulses):
    """Within-block cross-energy K_uv of tx1 (u, v) against tx2 (-v, u) at zero delay."""
    table = np.zeros(16, dtype=complex)
    for iu, u in enumerate(ALPHABET):
        for iv, v in enumerate(ALPHABET):
            tx1 = [(iu, 0), (iv, 4 * u)]
            tx2 = [(3 - iv, 0), (iu, -4 * v)]
            total = 0j
            for i, (a1, offset1) in enumerate(tx1):
                for j, (a2, offset2) in enumerate(tx2):
                    overlap = 0j
                    for k in range(PULSE_TAPS):
                        m = k + 2 * (i - j)
                        if 0 <= m < PULSE_TAPS:
                            overlap += np.conj(pulses[i, a1, k]) * pulses[j, a2, m]
                    total += np.exp(1j * np.pi * (offset2 - offset1) / 16) * overlap
            table[4 * iu + iv] = total
    return table


# Fixed-point constants

GAIN_SHIFT = 11
BMU_W_SHIFT = 9
BMU_K_SHIFT = 9


def gain_shift(pilot_length):
    """P = 66 correlates twice the samples, so its gain takes one more shift."""
    return GAIN_SHIFT + (1 if pilot_length == 66 else 0)


def round_table(values):
    return np.clip(np.round(values), -128, 127).astype(int)


class Tables:
    """The constants of the generated package, computed from the pulse fit."""

    def __init__(self):
        fitted, self.residual = fit_pulses()
        self.pulses = symmetric_pulses(fitted)
        self.fit_asymmetry = np.abs(fitted - self.pulses).max()
        peak = max(np.abs(self.pulses.real).max(), np.abs(self.pulses.imag).max())
        self.tap_scale = 127.0 / peak
        self.mf_tap = round_table(self.pulses.real * self.tap_scale)
        self.mf_tap_q = round_table(self.pulses.imag * self.tap_scale)

        k = np.arange(32)
        self.cos16 = round_table(127 * np.cos(np.pi * k / 16))
        self.sin16 = round_table(127 * np.sin(np.pi * k / 16))

        self.ref = {}
        self.dref = {}
        for tx in (1, 2):
            wave, slope = pilot_reference(tx)
            self.ref[tx] = round_table(127 * wave.real) + 1j * round_table(127 * wave.imag)
            self.dref_scale = 127.0 / max(np.abs(pilot_reference(t)[1].view(float)).max() for t in (1, 2))
            self.dref[tx] = (round_table(self.dref_scale * slope.real)
                             + 1j * round_table(self.dref_scale * slope.imag))

        # pilot cross-correlations for P = 34 and P = 66: rho, sigma1, sigma2
        self.pilot_cross = np.zeros((2, 3), dtype=complex)
        for row, count in enumerate((64, 128)):
            ref1, ref2 = self.ref[1][:count], self.ref[2][:count]
            energy = np.sum(np.abs(ref1) ** 2)
            values = (np.sum(ref2 * np.conj(ref1)) / energy,
                      np.sum(ref2 * np.conj(self.dref[1][:count])) / energy,
                      np.sum(ref1 * np.conj(self.dref[2][:count])) / energy)
            self.pilot_cross[row] = [round(1024 * v.real) + 1j * round(1024 * v.imag) for v in values]
        assert np.abs(self.pilot_cross.view(float)).max() <= 127

        # XK carries the scale that lines X up with L1 and L2 under the chosen shifts
        self.cross = cross_energy(self.pulses)
        gain_per_smp = 127.0 * 64 / 2 ** GAIN_SHIFT
        xk_scale = self.tap_scale * 2 ** BMU_K_SHIFT / (gain_per_smp * 2 ** BMU_W_SHIFT)
        self.xk_scale = xk_scale
        self.xk = round_table(self.cross.real * xk_scale) + 1j * round_table(self.cross.imag * xk_scale)


# Transmitters and channel

ADC_RATE = 9.6e6


def encode_block(nibble):
    u = GRAY[(nibble >> 2) & 3]
    v = GRAY[nibble & 3]
    return (u, v), (-v, u)


def transmit(nibbles, data_length, pilot_length):
    """Symbol streams of both transmitters for a list of intervals of nibbles."""
    streams = {1: [], 2: []}
    for interval in nibbles:
        assert len(interval) == data_length // 2
        for tx in (1, 2):
            streams[tx].extend(pilot_symbols(tx, pilot_length))
        for nibble in interval:
            first, second = encode_block(int(nibble))
            streams[1].extend(first)
            streams[2].extend(second)
    return np.array(streams[1]), np.array(streams[2])


def symbol_time(samples, clock):
    """Symbol time at sample times for a per-symbol SPS, symbol 0 starting at sample 0.

    A transmitter that changes its rate at a pilot boundary keeps its phase
    continuous in symbol time, so the tails of the last old symbols run on the
    new clock.
    """
    clock = np.asarray(clock, dtype=float)
    starts = np.concatenate([[0.0], np.cumsum(clock)])
    samples = np.asarray(samples, dtype=float)
    n = np.clip(np.searchsorted(starts, samples, side="right") - 1, 0, len(clock) - 1)
    return n + (samples - starts[n]) / clock[n]


def channel(symbols, sps, delays, gains, sample_count, freq_hz=0.0, snr_db=None, rng=None, silent=None):
    """ADC samples (8-bit I and Q) of both paths; delays in ADC samples, gains in ADC LSB.

    sps is one value, or one per symbol for a stream whose rate changes.
    snr_db is the power of path 1 over the noise power of one complex ADC sample.
    silent is a window of symbol times in which both transmitters are off.
    """
    index = np.arange(sample_count)
    signal = np.zeros(sample_count, dtype=complex)
    for tx in (1, 2):
        if np.ndim(sps) == 0:
            t = (index - delays[tx]) / sps
        else:
            t = symbol_time(index - delays[tx], sps)
        phase = cpm_phase_fast(symbols[tx], np.maximum(t, 0.0))
        on = t >= 0
        if silent is not None:
            on &= (t < silent[0]) | (t >= silent[1])
        signal += gains[tx] * np.exp(1j * np.pi / 16 * phase) * on
    signal *= np.exp(2j * np.pi * freq_hz * index / ADC_RATE)
    if snr_db is not None:
        sigma = np.abs(gains[1]) * 10 ** (-snr_db / 20) / np.sqrt(2)
        signal += sigma * (rng.standard_normal(sample_count) + 1j * rng.standard_normal(sample_count))
    adc_i = np.clip(np.round(signal.real), -128, 127).astype(int)
    adc_q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return adc_i, adc_q


# Fixed-point helpers

def asr(value, shift):
    """Arithmetic shift right, rounding toward minus infinity."""
    return np.right_shift(np.asarray(value, dtype=np.int64), shift)


def sat(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(np.asarray(value, dtype=np.int64), -limit, limit - 1)


def div_trunc(numerator, denominator):
    quotient = abs(int(numerator)) // abs(int(denominator))
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def magnitude(re, im):
    """max + min / 2 of integer parts."""
    a = np.abs(np.asarray(re, dtype=np.int64))
    b = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


class Complex:
    """Integer complex pair."""

    def __init__(self, re, im):
        self.re = np.asarray(re, dtype=np.int64)
        self.im = np.asarray(im, dtype=np.int64)

    def mul(self, other):
        return Complex(self.re * other.re - self.im * other.im, self.re * other.im + self.im * other.re)

    def mul_conj(self, other):
        return Complex(self.re * other.re + self.im * other.im, self.im * other.re - self.re * other.im)

    def shift(self, bits):
        return Complex(asr(self.re, bits), asr(self.im, bits))

    def sat(self, bits):
        return Complex(sat(self.re, bits), sat(self.im, bits))

    def rotate(self, tables, k):
        """self e^(-j pi k / 16), products shifted by 7."""
        c = int(tables.cos16[k % 32])
        s = int(tables.sin16[k % 32])
        return Complex(asr(self.re * c + self.im * s, 7), asr(self.im * c - self.re * s, 7))

    def value(self):
        return complex(int(self.re), int(self.im))


# Receiver

def interpolate(adc, position):
    """Cubic Lagrange (Farrow) at position/256 ADC samples, result in smp units."""
    position = np.asarray(position, dtype=np.int64)
    base = position >> 8
    mu = position & 255
    padded = np.concatenate([np.zeros(4, dtype=np.int64), np.asarray(adc, dtype=np.int64), np.zeros(4, dtype=np.int64)])
    index = np.clip(base + 4, 1, len(padded) - 3)
    before, here, after, later = padded[index - 1], padded[index], padded[index + 1], padded[index + 2]
    k3 = -before + 3 * here - 3 * after + later
    k2 = 3 * before - 6 * here + 3 * after
    k1 = -2 * before - 3 * here + 6 * after - later
    h = asr(k3 * mu, 6)
    h = asr((h + 4 * k2) * mu, 8)
    h = asr((h + 4 * k1) * mu, 8)
    return sat(2 * here + asr(h * 683 + 4096, 13), SAMPLE_BITS)


SAMPLE_BITS = 10
TABLE_BITS = 12
METRIC_BITS = 14
METRIC_OFFSET = 6144
METRIC_MAX = (1 << METRIC_BITS) - 1


class TimingLoop:
    """PI loop of one transmitter, run once per pilot block."""

    def __init__(self, proportional_shift=2, integral_shift=4):
        self.proportional_shift = proportional_shift
        self.integral_shift = integral_shift
        self.integral = 0

    def correction(self, gain, slope, sps):
        error = int(gain.re) * int(slope.re) + int(gain.im) * int(slope.im)
        power = int(gain.re) ** 2 + int(gain.im) ** 2
        normalized = 0 if power == 0 else max(-127, min(127, div_trunc(error << 10, power)))
        step = normalized * sps
        self.integral += step >> self.integral_shift
        self.last_correction = (step >> self.proportional_shift) + self.integral
        return self.last_correction, normalized


class DriftPredictor:
    """Rounds the phase step between pilots to its grid after removing the predicted drift."""

    def __init__(self, average_shift=2):
        self.average_shift = average_shift
        self.drift = None

    def round_step(self, tables, older, newer, parity):
        step = newer.mul_conj(older).shift(8)
        if self.drift is None:
            residual = step
        else:
            residual = step.mul_conj(self.drift).shift(8)
        best = None
        for delta in range(parity, 32, 2):
            score = int(residual.re) * int(tables.cos16[delta]) + int(residual.im) * int(tables.sin16[delta])
            if best is None or score > best[0]:
                best = (score, delta)
        delta = best[1]
        measured = step.rotate(tables, delta)
        if self.drift is None:
            self.drift = measured
        else:
            self.drift = Complex(self.drift.re + asr(measured.re - self.drift.re, self.average_shift),
                                 self.drift.im + asr(measured.im - self.drift.im, self.average_shift))
        return delta


class LostPilotTest:
    """Declares a pilot lost when a gain falls to the floor or moves by a factor of four from the last pilot."""

    RATIO_SHIFT = 2
    FLOOR_SHIFT = 2

    def __init__(self, threshold=0x40):
        self.threshold_half = (threshold & 0xFF) >> 1
        self.previous = {1: None, 2: None}
        self.records = []

    def check(self, estimates, powers, pilot_length):
        lost = False
        for tx in (1, 2):
            gain = estimates[tx][0]
            size = int(magnitude(gain.re, gain.im))
            floor = (powers[tx] * self.threshold_half) >> (gain_shift(pilot_length) - 6 + self.FLOOR_SHIFT)
            previous = self.previous[tx]
            self.records.append(dict(tx=tx, magnitude=size, floor=floor, previous=previous))
            lost |= size <= floor
            if previous is not None:
                lost |= (size << self.RATIO_SHIFT) <= previous
                lost |= (previous << self.RATIO_SHIFT) <= size
            self.previous[tx] = size
        return lost


def branch_moves():
    """M_t(uv), F_t(uv) for p' = 0 and 1, symbol index pairs."""
    moves = np.zeros((3, 16), dtype=np.int64)
    for iu in range(4):
        for iv in range(4):
            u, v = ALPHABET[iu], ALPHABET[iv]
            moves[1, 4 * iu + iv] = 4 * u + 5 * v
            moves[2, 4 * iu + iv] = -4 * v + 5 * u
    return moves


MOVES = branch_moves()
BRANCH_U = np.repeat(np.arange(4), 4)
BRANCH_V = np.tile(np.arange(4), 4)
GRAY_BITS = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}
BRANCH_NIBBLE = np.array([(GRAY_BITS[ALPHABET[iu]] << 2) | GRAY_BITS[ALPHABET[iv]]
                          for iu in range(4) for iv in range(4)])
NIBBLE_BRANCH = np.argsort(BRANCH_NIBBLE)


def predecessor_offset(tx, parity_after):
    return np.floor_divide(parity_after - MOVES[tx], 2)


def projection(tables, w, k):
    """Re{w e^(-j pi k / 16)} with the 8-bit tables."""
    return asr(w.re * tables.cos16[k % 32] + w.im * tables.sin16[k % 32], 7)


def branch_tables(tables, w1, w1_next, w2, w2_next, kappa, parity):
    """L1[s][uv], L2[s][uv], X[d][uv] of one step, indexed by predecessor."""
    s = np.arange(8)[:, None]
    r = 2 * s + parity
    u = ALPHABET[BRANCH_U][None, :]
    v = ALPHABET[BRANCH_V][None, :]

    def pick(w, index):
        return Complex(w.re[index], w.im[index])

    l1 = projection(tables, pick(w1, BRANCH_U[None, :]), r) \
        + projection(tables, pick(w1_next, BRANCH_V[None, :]), r + 4 * u)
    l2 = projection(tables, pick(w2, 3 - BRANCH_V[None, :]), r) \
        + projection(tables, pick(w2_next, BRANCH_U[None, :]), r - 4 * v)
    d = np.arange(8)[:, None]
    cross = asr(kappa.re[None, :] * tables.cos16[2 * d] - kappa.im[None, :] * tables.sin16[2 * d], 7)
    return sat(l1, TABLE_BITS), sat(l2, TABLE_BITS), sat(cross, TABLE_BITS)


class Trellis:
    """64-state joint add-compare-select with per-survivor pi bits."""

    def __init__(self, start1, start2):
        self.parity = start1 & 1
        assert (start2 & 1) == self.parity
        self.metric = np.full(64, METRIC_MAX, dtype=np.int64)
        self.pi1 = np.zeros(64, dtype=np.int64)
        self.pi2 = np.zeros(64, dtype=np.int64)
        state = 8 * ((start1 % 16) >> 1) + ((start2 % 16) >> 1)
        self.metric[state] = 0
        self.pi1[state] = start1 >> 4
        self.pi2[state] = start2 >> 4
        self.minimum = 0
        self.decisions = []
        self.best = []

    def step(self, l1, l2, cross):
        after = 1 - self.parity
        dest = np.arange(64)[:, None]
        dest1 = dest >> 3
        dest2 = dest & 7
        offset1 = predecessor_offset(1, after)[None, :]
        offset2 = predecessor_offset(2, after)[None, :]
        pred1 = (dest1 + offset1) % 8
        pred2 = (dest2 + offset2) % 8
        pred = 8 * pred1 + pred2
        branch = np.arange(16)[None, :]
        b1 = self.pi1[pred]
        b2 = self.pi2[pred]
        c = (pred2 < pred1).astype(np.int64)
        d = (pred2 - pred1) % 8
        sign1 = 1 - 2 * b1
        sign2 = 1 - 2 * b2
        sign_x = 1 - 2 * (b1 ^ b2 ^ c)
        candidate = (self.metric[pred] - self.minimum + METRIC_OFFSET
                     - sign1 * l1[pred1, branch] - sign2 * l2[pred2, branch]
                     + sign_x * cross[d, branch])
        assert candidate.min() >= 0
        candidate = np.minimum(candidate, METRIC_MAX)
        choice = np.argmin(candidate, axis=1)
        rows = np.arange(64)
        chosen_pred1 = pred1[rows, choice]
        chosen_pred2 = pred2[rows, choice]
        carry1 = ((2 * chosen_pred1 + self.parity + MOVES[1][choice]) % 32) >> 4
        carry2 = ((2 * chosen_pred2 + self.parity + MOVES[2][choice]) % 32) >> 4
        self.pi1 = b1[rows, choice] ^ carry1
        self.pi2 = b2[rows, choice] ^ carry2
        self.metric = candidate[rows, choice]
        best = int(np.argmin(self.metric))
        self.minimum = int(self.metric[best])
        self.decisions.append(choice)
        self.best.append(best)
        self.parity = after

    def trace(self, state, last, count):
        """Branches of steps last-count+1 .. last, tracing back from state after step last."""
        branches = []
        for m in range(last, last - count, -1):
            uv = int(self.decisions[m][state])
            after = (self.start_parity() + m + 1) % 2
            s1 = ((state >> 3) + predecessor_offset(1, after)[uv]) % 8
            s2 = ((state & 7) + predecessor_offset(2, after)[uv]) % 8
            branches.append(uv)
            state = 8 * s1 + s2
        return branches[::-1]

    def start_parity(self):
        return (self.parity + len(self.decisions)) % 2

    def decode(self, end1, end2):
        """Segment traceback every 32 steps over 64, then from the end state."""
        steps = len(self.decisions)
        out = []
        for done in range(64, steps, 32):
            older = self.trace(self.best[done - 1], done - 1, 64)[:32]
            out.extend(older)
        end_state = 8 * ((end1 % 16) >> 1) + ((end2 % 16) >> 1)
        out.extend(self.trace(end_state, steps - 1, steps - len(out)))
        return [int(BRANCH_NIBBLE[uv]) for uv in out]


class Receiver:
    """Tracking receiver from a known pilot position."""

    def __init__(self, tables, sps, data_length, pilot_length, timing=(2, 4), drift_shift=2, threshold=0x40):
        self.tables = tables
        self.sps = sps
        self.data_length = data_length
        self.pilot_length = pilot_length
        self.loops = {tx: TimingLoop(*timing) for tx in (1, 2)}
        self.predictors = {tx: DriftPredictor(drift_shift) for tx in (1, 2)}
        self.lost_test = LostPilotTest(threshold)
        self.lost_pilot = None
        self.log = []

    def stream(self, adc, position, first, count):
        return interpolate(adc, position + (first + np.arange(count)) * 128 * self.sps)

    def pilot_pass(self, adc_i, adc_q, tx, position):
        count = 2 * (self.pilot_length - 2)
        y = Complex(self.stream(adc_i, position, 4, count), self.stream(adc_q, position, 4, count))
        ref = Complex(self.tables.ref[tx].real[:count].astype(np.int64), self.tables.ref[tx].imag[:count].astype(np.int64))
        slope = Complex(self.tables.dref[tx].real[:count].astype(np.int64), self.tables.dref[tx].imag[:count].astype(np.int64))
        shift = gain_shift(self.pilot_length)
        correlation = y.mul_conj(ref)
        derivative = y.mul_conj(slope)
        gain = Complex(correlation.re.sum(), correlation.im.sum()).shift(shift).sat(TABLE_BITS)
        slope_gain = Complex(derivative.re.sum(), derivative.im.sum()).shift(shift).sat(TABLE_BITS)
        power = int(magnitude(y.re, y.im).sum()) >> 6
        return gain, slope_gain, power

    def pilot_estimates(self, adc_i, adc_q, positions):
        """Gains and slopes of both transmitters with the other pilot's leakage removed."""
        raw = {tx: self.pilot_pass(adc_i, adc_q, tx, positions[tx]) for tx in (1, 2)}
        row = 0 if self.pilot_length == 34 else 1
        cross = [Complex(int(c.real), int(c.imag)) for c in self.tables.pilot_cross[row]]
        rho, sigma1, sigma2 = cross
        g1, h1, _ = raw[1]
        g2, h2, _ = raw[2]
        self.powers = {tx: raw[tx][2] for tx in (1, 2)}
        leak1 = g2.mul(rho).shift(10)
        leak2 = g1.mul_conj(rho).shift(10)
        gain1 = Complex(g1.re - leak1.re, g1.im - leak1.im).sat(TABLE_BITS)
        gain2 = Complex(g2.re - leak2.re, g2.im - leak2.im).sat(TABLE_BITS)
        slope_leak1 = gain2.mul(sigma1).shift(10)
        slope_leak2 = gain1.mul(sigma2).shift(10)
        slope1 = Complex(h1.re - slope_leak1.re, h1.im - slope_leak1.im).sat(TABLE_BITS)
        slope2 = Complex(h2.re - slope_leak2.re, h2.im - slope_leak2.im).sat(TABLE_BITS)
        return {1: (gain1, slope1), 2: (gain2, slope2)}

    def matched_filter(self, y, n):
        """z_a[n] for the four symbol values, 14-bit complex."""
        taps_re = self.tables.mf_tap[n % 2].astype(np.int64)
        taps_im = self.tables.mf_tap_q[n % 2].astype(np.int64)
        seg_re = y.re[2 * n:2 * n + 6][None, :]
        seg_im = y.im[2 * n:2 * n + 6][None, :]
        re = (taps_re * seg_re + taps_im * seg_im).sum(axis=1)
        im = (taps_re * seg_im - taps_im * seg_re).sum(axis=1)
        return Complex(asr(re, 7), asr(im, 7))

    def block_tables(self, y, gains, newer, trellis, m):
        pilot = self.pilot_length
        scale = (1 << 20) // (self.data_length + pilot)
        alpha = ((pilot // 2 + 2 * m) * scale) >> 4
        block_gain = {}
        for tx in (1, 2):
            old, new = gains[tx], newer[tx]
            block_gain[tx] = Complex(old.re + asr((new.re - old.re) * alpha, 16),
                                     old.im + asr((new.im - old.im) * alpha, 16))
        n = pilot + 2 * m
        w = {}
        for tx in (1, 2):
            for offset in (0, 1):
                z = self.matched_filter(y[tx], n + offset)
                w[tx, offset] = z.mul_conj(block_gain[tx]).shift(BMU_W_SHIFT).sat(13)
        xk = Complex(self.tables.xk.real.astype(np.int64), self.tables.xk.imag.astype(np.int64))
        kappa = block_gain[2].mul_conj(block_gain[1]).shift(BMU_K_SHIFT).mul(xk).shift(7)
        return branch_tables(self.tables, w[1, 0], w[1, 1], w[2, 0], w[2, 1], kappa, trellis.parity)

    def run(self, adc_i, adc_q, pilot_starts, intervals, decode=True):
        """Decode intervals from the pilot at ADC samples pilot_starts[tx]; returns nibbles per interval.

        Decoding stops at a lost pilot, whose number is left in lost_pilot.
        With decode off only the pilots are tracked.
        """
        sps, data, pilot = self.sps, self.data_length, self.pilot_length
        span = (data + pilot) * sps * 256
        parity = ((data + pilot) // 2) % 2
        position = {}
        following = {}
        gains = {}
        for tx in (1, 2):
            position[tx] = 256 * pilot_starts[tx]
        estimates = self.pilot_estimates(adc_i, adc_q, position)
        decoded = []
        self.peak = 0
        if self.lost_test.check(estimates, self.powers, self.pilot_length):
            self.lost_pilot = 0
            return decoded
        for tx in (1, 2):
            gains[tx], slope = estimates[tx]
            correction, _ = self.loops[tx].correction(gains[tx], slope, sps)
            following[tx] = position[tx] + span - correction

        for k in range(intervals):

            # pilot pass of the next pilot; a lost pilot ends tracking before the data pass
            newer = {}
            steps = {}
            raw = {}
            record = {}
            estimates = self.pilot_estimates(adc_i, adc_q, following)
            if self.lost_test.check(estimates, self.powers, self.pilot_length):
                self.lost_pilot = k + 1
                break
            for tx in (1, 2):
                raw[tx], slope = estimates[tx]
                correction, timing_error = self.loops[tx].correction(raw[tx], slope, sps)
                steps[tx] = self.predictors[tx].round_step(self.tables, gains[tx], raw[tx], parity)
                newer[tx] = raw[tx].rotate(self.tables, steps[tx])
                record[tx] = dict(position=position[tx], timing_error=timing_error,
                                  gain=gains[tx].value(), step=steps[tx])

            # data pass
            if decode:
                y = {}
                count = 2 * (pilot + data) + 6
                for tx in (1, 2):
                    y[tx] = Complex(self.stream(adc_i, position[tx], 0, count),
                                    self.stream(adc_q, position[tx], 0, count))
                trellis = Trellis(start_phase(1, pilot), start_phase(2, pilot))
                for m in range(data // 2):
                    l1, l2, cross = self.block_tables(y, gains, newer, trellis, m)
                    self.peak = max(self.peak, int(np.abs(l1).max()), int(np.abs(l2).max()), int(np.abs(cross).max()))
                    trellis.step(l1, l2, cross)
                decoded.append(trellis.decode(steps[1], steps[2]))
            else:
                decoded.append(None)
            self.log.append(record)

            for tx in (1, 2):
                gains[tx] = raw[tx]
                position[tx] = following[tx]
                following[tx] = following[tx] + span - self.loops[tx].last_correction
        return decoded


# Rate packets

SAMPLE_BUFFER = 2048


def estimation_cycles(pilot_length):
    """Delta: core cycles of the pilot pass and estimation of one pilot block."""
    return 8 * (pilot_length - 2) + 240


def buffer_fits(held, new):
    """Whether an interval at held = (SPS, D, P) fits the sample buffer with a following pilot at new."""
    sps, data_length, pilot_length = held
    new_sps, _, new_pilot_length = new
    samples = sps * (data_length + pilot_length) + new_sps * (new_pilot_length + 2)
    span = 6 * max(sps, new_sps) + 8
    return samples + -(-estimation_cycles(new_pilot_length) // 12) + span <= SAMPLE_BUFFER


def rate_in_range(sps, data_length, pilot_length):
    return (sps % 2 == 0 and 2 <= sps <= 16 and data_length % 2 == 0 and 64 <= data_length <= 1024
            and pilot_length in (34, 66))


def rate_accepted(new, in_use, accepted, receiver_off):
    """Whether a rate packet for new = (SPS, D, P) is taken.

    in_use is the writer's settings and accepted the last accepted packet's.
    Outside the off state either can be the interval held before the pilot
    boundary where new applies, so new must fit after both as well as after
    itself.
    """
    if not rate_in_range(*new):
        return False
    held = [new] if receiver_off else [new, in_use, accepted]
    return all(buffer_fits(settings, new) for settings in held)


# Test cases

def simulate(sps, data_length, pilot_length, intervals, delays, gains, freq_hz=0.0, snr_db=None,
             seed=1, lead_blocks=16, silent=None):
    """ADC stream of random data: lead-in blocks, then intervals, then the next pilot.

    silent = (pilot, before, after) turns both transmitters off from `before`
    symbols ahead of that pilot's start to `after` symbols past its end,
    counting pilots from 0 at the end of the lead-in.
    """
    rng = np.random.default_rng(seed)
    nibbles = rng.integers(0, 16, (intervals + 1, data_length // 2))
    lead = rng.integers(0, 16, lead_blocks)
    symbols = {1: [], 2: []}
    for nibble in lead:
        first, second = encode_block(int(nibble))
        symbols[1].extend(first)
        symbols[2].extend(second)
    body1, body2 = transmit(list(nibbles), data_length, pilot_length)
    symbols = {1: np.concatenate([symbols[1], body1]), 2: np.concatenate([symbols[2], body2])}
    lead_symbols = 2 * lead_blocks
    last = lead_symbols + intervals * (data_length + pilot_length) + pilot_length + 4
    sample_count = int(np.ceil(last * sps + max(delays.values()))) + 8
    window = None
    if silent is not None:
        pilot, before, after = silent
        start = lead_symbols + pilot * (data_length + pilot_length)
        window = (start - before, start + pilot_length + after)
    adc_i, adc_q = channel(symbols, sps, delays, gains, sample_count, freq_hz, snr_db, rng, window)
    pilot_starts = {tx: lead_symbols * sps + delays[tx] for tx in (1, 2)}
    return adc_i, adc_q, nibbles[:intervals], pilot_starts


def acquisition_offsets(pilot_starts, sps):
    """Integer offsets on the acquisition grid of sps/2 samples."""
    grid = max(sps // 2, 1)
    return {tx: int(grid * np.round(start / grid)) for tx, start in pilot_starts.items()}


def count_errors(sent, decoded):
    sent = np.asarray(sent)
    decoded = np.asarray(decoded)
    blocks = int(np.sum(sent != decoded))
    bits = int(sum(bin(int(x)).count("1") for x in np.bitwise_xor(sent, decoded).ravel()))
    return blocks, bits


def run_case(sps=2, data_length=256, pilot_length=34, intervals=8, delays=(3.2, 3.4), amplitudes=(60, 30),
             freq_hz=0.0, snr_db=30.0, seed=1, settle=1, silent=None, decode=True):
    """Decode one simulated stream from the acquisition grid; errors after the first settle intervals."""
    rng = np.random.default_rng(seed + 1000)
    gains = {tx: amplitudes[tx - 1] * np.exp(2j * np.pi * rng.uniform()) for tx in (1, 2)}
    adc_i, adc_q, nibbles, starts = simulate(sps, data_length, pilot_length, intervals,
                                             {1: delays[0], 2: delays[1]}, gains, freq_hz, snr_db, seed,
                                             silent=silent)
    receiver = Receiver(shared_tables(), sps, data_length, pilot_length)
    decoded = receiver.run(adc_i, adc_q, acquisition_offsets(starts, sps), intervals, decode)
    if not decode:
        return dict(receiver=receiver)
    blocks, bits = count_errors(nibbles[settle:], decoded[settle:])
    first = count_errors(nibbles[:settle], decoded[:settle])[0] if settle else 0
    return dict(blocks=blocks, bits=bits, total=(intervals - settle) * data_length // 2, first=first,
                peak=receiver.peak, receiver=receiver, nibbles=nibbles, decoded=decoded,
                adc=(adc_i, adc_q), starts=starts)


_TABLES = []


def shared_tables():
    if not _TABLES:
        _TABLES.append(Tables())
    return _TABLES[0]


CASES = [
    ("nominal", dict()),
    ("equal gains", dict(amplitudes=(60, 60))),
    ("quarter-symbol delay", dict(delays=(3.2, 3.7))),
    ("20 dB", dict(snr_db=20.0)),
    ("noise-free", dict(snr_db=None)),
    ("offset 250 Hz", dict(freq_hz=250.0)),
    ("offset 300 Hz", dict(freq_hz=300.0)),
    ("offset 400 Hz", dict(freq_hz=400.0)),
    ("offset 600 Hz", dict(freq_hz=600.0)),
    ("offset 1030 Hz", dict(freq_hz=1030.0)),
    ("quarter rate", dict(sps=8, delays=(12.8, 13.6), intervals=5)),
]


def track_pilots(seed, amplitudes=(60, 30), beyond=False, silent=None, intervals=8, snr_db=30.0, freq_hz=50.0):
    """Pilots only, as run_case; beyond starts transmitter 2 on the grid point after the nearest."""
    rng = np.random.default_rng(seed + 1000)
    gains = {tx: amplitudes[tx - 1] * np.exp(2j * np.pi * rng.uniform()) for tx in (1, 2)}
    adc_i, adc_q, _, starts = simulate(2, 256, 34, intervals, {1: 3.2, 2: 3.4}, gains, freq_hz, snr_db, seed,
                                       silent=silent)
    offsets = acquisition_offsets(starts, 2)
    offsets[2] += int(beyond)
    receiver = Receiver(shared_tables(), 2, 256, 34)
    receiver.run(adc_i, adc_q, offsets, intervals, decode=False)
    return receiver


def lost_pilot_cases(seeds=range(1, 65)):
    """Real pilots at falling transmitter-2 levels, then a pilot with both transmitters silent."""
    print(f"{'tx2 below tx1':14s} {'start':8s} {'runs lost':>10s} {'floor':>6s} {'fall':>6s} {'rise':>6s}")
    for below in (0, 6, 9, 11, 14, 17, 20):
        for beyond in (False, True):
            lost = 0
            margin = dict(floor=np.inf, fall=np.inf, rise=np.inf)
            for seed in seeds:
                receiver = track_pilots(seed, (60, 60 * 10 ** (-below / 20)), beyond)
                lost += receiver.lost_pilot is not None
                for record in receiver.lost_test.records:
                    margin["floor"] = min(margin["floor"], record["magnitude"] / max(record["floor"], 1))
                    if record["previous"] is not None:
                        margin["fall"] = min(margin["fall"], 4 * record["magnitude"] / record["previous"])
                        margin["rise"] = min(margin["rise"], record["previous"] / max(record["magnitude"], 1) * 4)
            start = "beyond" if beyond else "nearest"
            print(f"{below:11d} dB {start:8s} {lost:5d} / {len(seeds):2d} {margin['floor']:6.2f} "
                  f"{margin['fall']:6.2f} {margin['rise']:6.2f}", flush=True)
    rng = np.random.default_rng(5)
    found = {}
    worst = 0.0
    for seed in seeds:
        pilot = int(rng.integers(0, 6))
        silent = (pilot, int(rng.integers(4, 13)), int(rng.integers(4, 13)))
        receiver = track_pilots(seed, silent=silent, intervals=7)
        if receiver.lost_pilot is None:
            where = "never"
        else:
            where = "at that pilot" if receiver.lost_pilot == pilot else f"{receiver.lost_pilot - pilot} pilot later"
        key = ("first" if pilot == 0 else "later", where)
        found[key] = found.get(key, 0) + 1
        if pilot > 0:
            records = receiver.lost_test.records[2 * pilot:2 * pilot + 2]
            worst = max(worst, min(4 * r["magnitude"] / r["previous"] for r in records))
    for (which, where), count in sorted(found.items()):
        print(f"silent {which} pilot, lost {where}: {count} of {len(seeds)} runs")
    print(f"largest 4 |g| / |g at the last pilot| at a silent later pilot: {worst:.3f}")


def main():
    if sys.argv[1:] == ["lost"]:
        lost_pilot_cases()
        return
    seeds = range(1, 6)
    print(f"{'case':24s} {'block errors':>14s} {'bit errors':>12s} {'first interval':>15s}")
    for name, options in CASES:
        blocks = bits = total = first = 0
        for seed in seeds:
            result = run_case(seed=seed, **options)
            blocks += result["blocks"]
            bits += result["bits"]
            total += result["total"]
            first += result["first"]
        print(f"{name:24s} {blocks:6d} / {total:6d} {bits:12d} {first:15d}", flush=True)


if __name__ == "__main__":
    main()
