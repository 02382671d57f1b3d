#!/usr/bin/env python3
"""Bit-true reference of the channel estimator; writes tests/cases/chest_*.hex."""

import os
import re
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import stcpm_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


# Tables as the RTL sees them

def read_package(path):
    text = open(path).read()
    tables = {}
    for match in re.finditer(r"parameter\s+logic\s+signed\s+\[7:0\]\s+(\w+)\s*\[\d+\]\s*=\s*'\{(.*?)\};", text, re.S):
        values = re.findall(r"(-?)8'sd(\d+)", match.group(2))
        tables[match.group(1)] = [int(sign + digits) for sign, digits in values]
    for match in re.finditer(r"parameter\s+int\s+(\w+)\s*=\s*(\d+);", text):
        tables[match.group(1)] = int(match.group(2))
    return tables


T = read_package(os.path.join(ROOT, "rtl", "stcpm_tables_pkg.sv"))
REF = {t: [complex(i, q) for i, q in zip(T[f"REF{t}_I"], T[f"REF{t}_Q"])] for t in (1, 2)}
DREF = {t: [complex(i, q) for i, q in zip(T[f"DREF{t}_I"], T[f"DREF{t}_Q"])] for t in (1, 2)}
COS16 = T["COS16"]
SIN16 = T["SIN16"]


# fixed-point helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def magnitude(re, im):
    a, b = abs(re), abs(im)
    return a + (b >> 1) if a > b else b + (a >> 1)


def cmul_conj(a, b):
    """a * conj(b) on integer pairs, as the shared multiplier forms it."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# Acquisition

def turn(re, im):
    return {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}[(int(re < 0), int(im < 0))]


def apply_turn(m, y):
    re, im = y
    return [(re, im), (-im, re), (-re, -im), (im, -re)][m]


class Search:
    """Pilot search at SPS = 2. The sample line and the power average carry over from one search to the next."""

    def __init__(self):
        self.turns = {t: [turn(REF[t][k].real, REF[t][k].imag) for k in range(64)] for t in (1, 2)}
        self.line = [(0, 0)] * 64
        self.power = 0

    def run(self, live, first, count, threshold, pilot_length):
        """Returns (found, start1, start2, sample) for live[first:first + count], counted from 0."""
        history = []
        candidate = False
        countdown = 0
        confirm_at = None
        best1 = start1 = best2 = start2 = 0
        for n in range(first, first + count):
            y = (live[n][0] >> 2, live[n][1] >> 2)
            self.line = [y] + self.line[:63]
            self.power = self.power - (self.power >> 5) + magnitude(*y)
            level = threshold * self.power
            sums = {}
            for t in (1, 2):
                re = im = 0
                for e in range(64):
                    tr, ti = apply_turn(self.turns[t][63 - e], self.line[e])
                    re += tr
                    im += ti
                sums[t] = (re, im)
            magnitude1 = magnitude(*sums[1])
            leak = ((57 * sums[1][0] + 47 * sums[1][1]) >> 10, (57 * sums[1][1] - 47 * sums[1][0]) >> 10)
            corrected = (sums[2][0] - leak[0], sums[2][1] - leak[1])
            magnitude2 = (corrected[0] ** 2 + corrected[1] ** 2) >> 10
            position = (n - 63) & 0xFFFF
            previous = history[:4]
            history = [(magnitude2, position)] + history[:3]
            if n - first < 64:
                continue
            above = 49 * magnitude1 > level
            if confirm_at is not None:
                # at P = 66 the second copy of the table must follow one table later
                if n < confirm_at:
                    continue
                if above:
                    return True, start1, start2, n
                confirm_at = None
            elif above and (not candidate or magnitude1 > best1):
                # largest of the four earlier points and this one, the newer on a tie
                pair_a = previous[1] if previous[1][0] > previous[0][0] else previous[0]
                pair_b = previous[3] if previous[3][0] > previous[2][0] else previous[2]
                pair_c = pair_b if pair_b[0] > pair_a[0] else pair_a
                best2, start2 = pair_c if pair_c[0] > magnitude2 else (magnitude2, position)
                best1, start1 = magnitude1, position
                candidate = True
                countdown = 4
            elif candidate:
                if magnitude2 > best2:
                    best2, start2 = magnitude2, position
                countdown -= 1
                if countdown == 0:
                    candidate = False
                    if pilot_length != 66:
                        return True, start1, start2, n
                    confirm_at = n + 60
        return False, 0, 0, first + count


# Pilot estimation

class Estimator:
    def __init__(self, threshold, drift_shift, sps=2):
        self.threshold = threshold
        self.sps = sps
        self.drift_shift = drift_shift
        self.ram = {}
        self.block = 0
        self.has_prev = False
        self.q = {1: None, 2: None}
        self.previous = {1: None, 2: None}
        self.interval = None

    def pilot(self, samples, pilot_length, data_length):
        shift = model.gain_shift(pilot_length)
        parity = (model.start_phase(1, pilot_length) + data_length // 2) % 2
        corr = {1: [0, 0], 2: [0, 0]}
        slope = {1: [0, 0], 2: [0, 0]}
        power = {1: 0, 2: 0}
        index = {1: 0, 2: 0}
        for tx, y in samples:
            k = index[tx]
            index[tx] += 1
            p = cmul_conj(y, (int(REF[tx][k].real), int(REF[tx][k].imag)))
            d = cmul_conj(y, (int(DREF[tx][k].real), int(DREF[tx][k].imag)))
            corr[tx] = [corr[tx][0] + p[0], corr[tx][1] + p[1]]
            slope[tx] = [slope[tx][0] + d[0], slope[tx][1] + d[1]]
            power[tx] += magnitude(*y)
        out = {"ted": {}, "lost": False, "end": None, "steps": {}}
        steps = {}
        rotated = {}
        old = {}
        # leakage of the other pilot, as in the reference model
        row = 1 if pilot_length == 66 else 0
        rho, sigma1, sigma2 = [complex(int(c.real), int(c.imag)) for c in model.shared_tables().pilot_cross[row]]
        raw = {tx: (sat(corr[tx][0] >> shift, 12), sat(corr[tx][1] >> shift, 12)) for tx in (1, 2)}
        raw_slope = {tx: (sat(slope[tx][0] >> shift, 12), sat(slope[tx][1] >> shift, 12)) for tx in (1, 2)}

        def unleak(value, other, constant):
            product = (other[0] * int(constant.real) - other[1] * int(constant.imag),
                       other[0] * int(constant.imag) + other[1] * int(constant.real))
            return (sat(value[0] - (product[0] >> 10), 12), sat(value[1] - (product[1] >> 10), 12))

        gains = {1: unleak(raw[1], raw[2], rho), 2: unleak(raw[2], raw[1], rho.conjugate())}
        slopes = {1: unleak(raw_slope[1], gains[2], sigma1), 2: unleak(raw_slope[2], gains[1], sigma2)}
        for tx in (1, 2):
            gain = gains[tx]
            error = gain[0] * slopes[tx][0] + gain[1] * slopes[tx][1]
            power_gain = gain[0] ** 2 + gain[1] ** 2
            normalized = 0 if power_gain == 0 else max(-127, min(127, model.div_trunc(error << 10, power_gain)))
            out["ted"][tx] = (normalized * self.sps) & 0xFFFF
            # lost-pilot test, as in the reference model
            size = magnitude(*gain)
            level = ((power[tx] >> 6) * (self.threshold >> 1)) >> (shift - 4)
            previous = self.previous[tx]
            if size <= level:
                out["lost"] = True
            if self.has_prev and (4 * size <= previous or 4 * previous <= size):
                out["lost"] = True
            self.previous[tx] = size
            self.ram[(self.block, tx)] = gain
            if not self.has_prev:
                continue
            old[tx] = self.ram[((self.block - 1) % 128, tx)]
            # phase step against the predicted drift, as in the reference model
            if self.q[tx] is None:
                self.q[tx] = model.DriftPredictor(self.drift_shift)
            best = self.q[tx].round_step(model.shared_tables(), model.Complex(*old[tx]), model.Complex(*gain), parity)
            rot_full = cmul_conj(gain, (COS16[best], SIN16[best]))
            rotated[tx] = (sat(rot_full[0] >> 7, 12), sat(rot_full[1] >> 7, 12))
            steps[tx] = best
        if self.has_prev:
            out["end"] = 8 * ((steps[1] >> 1) & 7) + ((steps[2] >> 1) & 7)
            out["steps"] = steps
            self.interval = (old, rotated, pilot_length, (1 << 20) // (pilot_length + data_length))
        self.has_prev = True
        self.block = (self.block + 1) % 128
        return out

    def gain(self, block):
        """Interpolated gains of code block `block` of the current interval, as in the reference model."""
        old, rotated, pilot_length, scale = self.interval
        alpha = ((pilot_length // 2 + 2 * block) * scale) >> 4
        values = []
        for tx in (1, 2):
            for c in (0, 1):
                values.append(wrap(old[tx][c] + (((rotated[tx][c] - old[tx][c]) * alpha) >> 16), 12))
        return values


# Stimulus

def reference_wave(tx, count, offset):
    """Pilot waveform of tx from pilot symbol 2 at sample offset `offset`, 2 samples a symbol."""
    symbols = model.pilot_symbols(tx, 66)
    t = 2.0 + (np.arange(count) + offset) / 2.0
    return np.exp(1j * np.pi / 16 * model.cpm_phase(symbols, t))


def pilot_case(rng, pilots, pilot_length, data_length, offsets, faded=None, amplitude2=130.0):
    """Interleaved pilot-pass samples for a run of pilots with phase steps and a slow drift.

    The pilot numbered `faded` carries noise only, so the estimator reports it
    lost, or reports the next pilot lost when it is the first of its run.
    """
    count = 2 * (pilot_length - 2)
    parity = (model.start_phase(1, pilot_length) + data_length // 2) % 2
    amplitude = {1: 150.0, 2: amplitude2}
    channel = {1: np.exp(0.7j), 2: np.exp(-2.1j)}
    drift = {1: 0.03, 2: -0.05}
    theta = {1: 0, 2: 0}
    passes = []
    truth = []
    for p in range(pilots):
        waves = {}
        for tx in (1, 2):
            other = 3 - tx
            gain_tx = amplitude[tx] * channel[tx] * np.exp(1j * (np.pi * theta[tx] / 16 + drift[tx] * p))
            gain_other = amplitude[other] * channel[other] * np.exp(1j * (np.pi * theta[other] / 16 + drift[other] * p))
            wave = gain_tx * reference_wave(tx, count, offsets[tx])
            wave += gain_other * reference_wave(other, count, offsets[tx] + 0.5)
            if p == faded:
                wave = np.zeros(count, dtype=complex)
            wave += rng.normal(0, 6, count) + 1j * rng.normal(0, 6, count)
            waves[tx] = wave
        samples = []
        for k in range(count):
            for tx in (1, 2):
                y = waves[tx][k]
                samples.append((tx, (sat(int(round(y.real)), 10), sat(int(round(y.imag)), 10))))
        passes.append(samples)
        steps = {tx: int(rng.integers(0, 16)) * 2 + parity for tx in (1, 2)}
        truth.append(steps)
        for tx in (1, 2):
            theta[tx] = (theta[tx] + steps[tx]) % 32
    return passes, truth


def acquisition_case(rng, lead, offset2):
    """Live stream at 2 samples a symbol: data, a pilot block on both transmitters, data."""
    pilot = {tx: list(model.pilot_symbols(tx, 34)) for tx in (1, 2)}
    waves = 0
    for tx, amplitude, phase in ((1, 60.0, 0.4), (2, 45.0, 2.0)):
        symbols = list(rng.choice(model.ALPHABET, lead)) + pilot[tx] + list(rng.choice(model.ALPHABET, 40))
        t = (np.arange(2 * len(symbols)) - (offset2 if tx == 2 else 0)) / 2.0
        phase_track = model.cpm_phase_fast(np.array(symbols), np.clip(t, 0, None))
        waves = waves + amplitude * np.exp(1j * (phase + np.pi / 16 * phase_track))
    noise = rng.normal(0, 4, len(waves)) + 1j * rng.normal(0, 4, len(waves))
    live = waves + noise
    return [(sat(int(round(v.real)), 8), sat(int(round(v.imag)), 8)) for v in live]


def pilot_stream(rng, lead, pilot_length, data_length, pilots, offset2):
    """Live stream at 2 samples a symbol: data, then pilots with data_length data symbols between them."""
    waves = 0
    for tx, amplitude, phase in ((1, 60.0, 0.4), (2, 45.0, 2.0)):
        pilot = list(model.pilot_symbols(tx, pilot_length))
        symbols = list(rng.choice(model.ALPHABET, lead))
        for p in range(pilots):
            symbols += pilot + list(rng.choice(model.ALPHABET, data_length if p + 1 < pilots else 40))
        t = (np.arange(2 * len(symbols)) - (offset2 if tx == 2 else 0)) / 2.0
        phase_track = model.cpm_phase_fast(np.array(symbols), np.clip(t, 0, None))
        waves = waves + amplitude * np.exp(1j * (phase + np.pi / 16 * phase_track))
    noise = rng.normal(0, 4, len(waves)) + 1j * rng.normal(0, 4, len(waves))
    live = waves + noise
    return [(sat(int(round(v.real)), 8), sat(int(round(v.imag)), 8)) for v in live]


def write_hex(name, words, digits):
    with open(os.path.join(CASES, name), "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    rng = np.random.default_rng(7)
    os.makedirs(CASES, exist_ok=True)
    threshold = 0x40
    acq_threshold = 0x40
    drift_shift = 2

    # A zero input comes first, straight after reset, and must give no pilot.
    search = Search()
    zeros = [(0, 0)] * 320
    found, start1, start2, when = search.run(zeros, 0, len(zeros), acq_threshold, 34)
    print(f"acquisition on a zero input: found {found}")
    searches = [(0, len(zeros), 34, found, start1, start2, when)]

    # acquisition: pilot symbol 2 of tx1 is at sample 2 (lead + 2)
    lead = 60
    offset2 = 3
    live = acquisition_case(rng, lead, offset2)
    found, start1, start2, when = search.run(live, 0, len(live), acq_threshold, 34)
    print(f"acquisition: found {found} start1 {start1} start2 {start2} "
          f"(pilot symbol 2 at {2 * (lead + 2)} and {2 * (lead + 2) + offset2}) after sample {when}")
    write_hex("chest_acq_in.hex", [((i & 0xFF) << 8) | (q & 0xFF) for i, q in live], 4)
    write_hex("chest_acq_exp.hex", [(int(found) << 32) | (start1 << 16) | start2], 9)

    # At P = 66 the search must take the first copy of the table, of the
    # pilot it starts in or of the next one. The searches start at these
    # samples relative to the first pilot's symbol 0, and the stream follows
    # the zero input in the vector file.
    stream_rng = np.random.default_rng(11)
    lead = 40
    data_length = 64
    stream = zeros + pilot_stream(stream_rng, lead, 66, data_length, 2, offset2)
    pilots = [len(zeros) + 2 * lead, len(zeros) + 2 * (lead + 66 + data_length)]
    for begin in (-60, 2, 20, 40, 56, 64, 80):
        first = pilots[0] + begin
        count = len(stream) - first
        found, start1, start2, when = search.run(stream, first, count, acq_threshold, 66)
        taken = [k for k, p in enumerate(pilots) if start1 == p + 4]
        print(f"P=66 search from {begin:+d} samples: found {found} start1 {start1} start2 {start2} "
              f"(pilot {taken[0] if taken else 'none'}) after sample {when}")
        searches.append((first, count, 66, found, start1, start2, when))
    write_hex("chest_search_in.hex", [((i & 0xFF) << 8) | (q & 0xFF) for i, q in stream], 4)
    write_hex("chest_search_exp.hex", [(first << 76) | (count << 60) | (pilot_length << 52) | (int(found) << 48)
                                       | (start1 << 32) | (start2 << 16) | when
                                       for first, count, pilot_length, found, start1, start2, when
                                       in searches] + [0], 23)

    # pilot passes
    # the last two runs: transmitter 2 at 14 dB below transmitter 1, and a noise-only first pilot
    runs = [(34, 256, 0.15, -0.2, 6, None, 130.0), (66, 512, -0.1, 0.25, 5, 4, 130.0),
            (34, 256, 0.2, -0.3, 4, None, 30.0), (34, 256, 0.1, 0.15, 4, 0, 130.0)]
    config = [len(runs)]
    samples_words = []
    expect_words = []
    gain_words = []
    for pilot_length, data_length, offset1, offset2, pilots, faded, amplitude2 in runs:
        estimator = Estimator(threshold, drift_shift)
        passes, truth = pilot_case(rng, pilots, pilot_length, data_length, {1: offset1, 2: offset2}, faded, amplitude2)
        blocks = [0, 1, 2, 7, 8, data_length // 2 - 1, data_length // 2, 3]
        config += [pilot_length, data_length, pilots, len(blocks), int(offset1 > 0), int(offset2 > 0)]
        for p, samples in enumerate(passes):
            for n, (tx, (i, q)) in enumerate(samples):
                first = int(n == 0)
                last = int(n == len(samples) - 1)
                samples_words.append(((tx - 1) << 22) | (first << 21) | (last << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF))
            out = estimator.pilot(samples, pilot_length, data_length)
            if p == faded:
                print(f"P={pilot_length} pilot {p}: noise only, lost {out['lost']}")
            elif out["end"] is not None:
                expected = {tx: truth[p - 1][tx] for tx in (1, 2)}
                status = "ok" if out["steps"] == expected else f"differs from {expected}"
                print(f"P={pilot_length} pilot {p}: steps {out['steps']} {status}, lost {out['lost']}, "
                      f"ted {out['ted'][1]:04x} {out['ted'][2]:04x}")
            else:
                print(f"P={pilot_length} pilot {p}: first pilot, lost {out['lost']}, ted {out['ted'][1]:04x} {out['ted'][2]:04x}")
            end = out["end"] if out["end"] is not None else 0
            expect_words.append((out["ted"][1] << 32) | (out["ted"][2] << 16)
                                | (int(out["lost"]) << 8) | (int(out["end"] is not None) << 7) | end)
            for block in blocks:
                if out["end"] is None:
                    gain_words.append(0)
                    continue
                g1i, g1q, g2i, g2q = estimator.gain(block)
                gain_words.append((block << 48) | ((g1i & 0xFFF) << 36) | ((g1q & 0xFFF) << 24)
                                  | ((g2i & 0xFFF) << 12) | (g2q & 0xFFF))
    config += [threshold, drift_shift, acq_threshold, len(live)]
    write_hex("chest_cfg.hex", config, 4)
    write_hex("chest_pilot_in.hex", samples_words, 6)
    write_hex("chest_pilot_exp.hex", expect_words, 12)
    write_hex("chest_gain_exp.hex", gain_words, 15)


if __name__ == "__main__":
    main()
