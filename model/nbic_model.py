"""Bit-exact reference model of callao-nbic in sample time.

    cfg = Config(trackers=2, enable=0b11, freq=[freq_word(23.4e6, 140e6), 0])
    result = run(cfg, i, q, valid)            # 12-bit integer arrays from sample 0
    result.valid, result.i, result.q           # m_axis for each sample
    result.tracker[k].d, .y, .error, .phi, .locked, .theta

The output for sample t leaves the block cfg.delay + 8 cycles after sample t entered, and the model's figures do not
depend on the delay. Samples after the end of the input are taken as invalid, because the estimate for sample t
uses decimated samples up to about t + 260. freq_writes is a list of (sample, tracker, word): the write applies at
that tracker's first decimation instant at or after the sample.

From release 1.3, saturation_reads(result.saturated, reads) gives what SATURATION_COUNT returns to reads made in
the cycles of the given output samples.

Stage functions for the unit testbenches: nco_tables, mix_down, cic_decimate, cic_interpolate, mix_up,
nlms_pass (with NlmsState) and fll_update (with FllState). Signal helpers: tone, noise, quantize, freq_word and
suppression_db.
"""

from dataclasses import dataclass, field

import numpy as np

DECIMATION = 128
TAPS = 32
FLL_APPLY = 20
INSERT_LEAD = 385
GAIN_OFF = 24
LOCK_RUN = 16
LOOKAHEAD = 4 * DECIMATION
COUNT_LIMIT = 65535
MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1


# Arithmetic helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat_array(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def rnd_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def signed(values, bits):
    """Two's complement reading of unsigned words, scalar or array."""
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def floor_log2(value):
    return value.bit_length() - 1 if value > 0 else 0


# NCO and mixers

def _round_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


def nco_tables():
    """Cosine and sine tables, 1,024 entries of 12 bits."""
    angle = 2 * np.pi * np.arange(1024) / 1024
    cosine = _round_away(2047 * np.cos(angle)).astype(np.int64)
    sine = _round_away(2047 * np.sin(angle)).astype(np.int64)
    return cosine, sine


COSINE, SINE = nco_tables()


def mix_down(i, q, theta):
    """Rotate by -theta, round and saturate to 12 bits."""
    index = (np.asarray(theta, dtype=np.int64) >> 22) & 1023
    cosine = COSINE[index]
    sine = SINE[index]
    a = i * cosine + q * sine
    b = q * cosine - i * sine
    return sat_array(rnd_array(a, 11), 12), sat_array(rnd_array(b, 11), 12)


def mix_up(u_i, u_q, theta):
    """Rotate the interpolated estimate by +theta, round and saturate to 12 bits."""
    index = (np.asarray(theta, dtype=np.int64) >> 22) & 1023
    cosine = COSINE[index]
    sine = SINE[index]
    v_i = u_i * cosine - u_q * sine
    v_q = u_q * cosine + u_i * sine
    return sat_array(rnd_array(v_i, 13), 12), sat_array(rnd_array(v_q, 13), 12)


# CIC filters

def _exclusive_cumsum(values, bits):
    mask = (1 << bits) - 1
    out = np.zeros_like(values)
    out[1:] = np.cumsum(values[:-1]) & mask
    return out


def cic_decimate(m, phase):
    """Integrator-and-comb decimator over m(0), m(1), ...; returns d_n for every tau_n = 128 n + phase in range."""
    m = np.asarray(m, dtype=np.int64)
    i1 = np.cumsum(m) & MASK33
    i2 = _exclusive_cumsum(i1, 33)
    i3 = _exclusive_cumsum(i2, 33)
    samples = i3[phase::DECIMATION]
    c1 = (samples - np.concatenate(([0], samples[:-1]))) & MASK33
    c2 = (c1 - np.concatenate(([0], c1[:-1]))) & MASK33
    c3 = (c2 - np.concatenate(([0], c2[:-1]))) & MASK33
    return signed(c3, 33) >> 17


CIC_RESPONSE = np.convolve(np.convolve(np.ones(DECIMATION, np.int64), np.ones(DECIMATION, np.int64)),
                           np.ones(DECIMATION, np.int64))


def cic_interpolate(y, phase, length):
    """Interpolator output u(t), t = 0 .. length - 1, for estimates y_0, y_1, ... of one component.

    Insertions before sample 0 are kept: the hardware makes them in real cycles after the restart, so the
    integrators see every one.
    """
    y = np.asarray(y, dtype=np.int64)
    g1 = y - np.concatenate(([0], y[:-1]))
    g2 = g1 - np.concatenate(([0], g1[:-1]))
    g3 = g2 - np.concatenate(([0], g2[:-1]))
    start = phase - INSERT_LEAD
    z = np.zeros(length - start, dtype=np.int64)
    instants = DECIMATION * np.arange(len(y)) + phase - INSERT_LEAD - start
    inside = instants < len(z)
    z[instants[inside]] = g3[inside]
    j1 = np.cumsum(z) & MASK32
    j2 = _exclusive_cumsum(j1, 32)
    j3 = _exclusive_cumsum(j2, 32)
    u = sat_array(signed(j3, 32) >> 16, 14)
    return u[-start:]


# NLMS estimator

@dataclass
class NlmsState:
    weights: list = field(default_factory=lambda: [(0, 0)] * TAPS)
    exponent: int = 0


def nlms_pass(state, history, estimate, mu):
    """One pass: history[j] = d_(n-j) for j = 0..32 (0 where n - j < 0), estimate = y_n. Returns y_(n+1)."""
    error_i = sat(history[0][0] - estimate[0], 16)
    error_q = sat(history[0][1] - estimate[1], 16)
    shift = max(0, state.exponent + mu - 14)

    # update with x_(j+1)
    weights = []
    for j in range(TAPS):
        x_i, x_q = history[j + 1]
        w_i, w_q = state.weights[j]
        real = error_i * x_i + error_q * x_q
        imag = error_q * x_i - error_i * x_q
        weights.append((sat(w_i + rnd(real, shift), 16), sat(w_q + rnd(imag, shift), 16)))
    state.weights = weights

    # prediction with x_j
    sum_i = 0
    sum_q = 0
    power = 0
    for j in range(TAPS):
        x_i, x_q = history[j]
        w_i, w_q = weights[j]
        sum_i += w_i * x_i - w_q * x_q
        sum_q += w_i * x_q + w_q * x_i
        power += x_i * x_i + x_q * x_q
    state.exponent = floor_log2(power)
    return sat(rnd(sum_i, 14), 16), sat(rnd(sum_q, 14), 16)


# Frequency-locked loop

@dataclass
class FllState:
    accumulator: int = 0
    phi: int = 0
    locked: bool = False
    run: int = 0


def fll_error(sample, previous):
    cross = sample[1] * previous[0] - sample[0] * previous[1]
    power = sample[0] * sample[0] + sample[1] * sample[1]
    if power == 0:
        return 0
    exponent = floor_log2(power)
    if exponent >= 14:
        return sat(cross >> (exponent - 14), 16)
    return sat(cross << (14 - exponent), 16)


def _gain_term(error, shift):
    return error << shift if shift < GAIN_OFF else 0


def fll_update(state, sample, previous, kp, ki, threshold, clear=False):
    """One update from d_n and d_(n-1); returns the error e_f. A cleared update outputs phi = 0."""
    error = fll_error(sample, previous)
    if clear:
        state.accumulator = 0
        state.phi = 0
        state.locked = False
        state.run = 0
        return error
    state.accumulator = sat(state.accumulator + _gain_term(error, ki), 32)
    state.phi = sat(state.accumulator + _gain_term(error, kp), 32)
    inside = abs(error) < threshold
    state.run = state.run + 1 if inside != state.locked else 0
    if state.run == LOCK_RUN:
        state.locked = inside
        state.run = 0
    return error


# Top level

@dataclass
class Config:
    trackers: int = 2
    delay: int = 512
    enable: int = 0b11
    freq: list = field(default_factory=lambda: [0, 0, 0])
    fll_kp: int = 5
    fll_ki: int = 3
    nlms_mu: int = 3
    lock_threshold: int = 2048


@dataclass
class TrackerTrace:
    phase: int
    d: np.ndarray
    y: np.ndarray
    error: np.ndarray
    phi: np.ndarray
    locked: np.ndarray
    theta: np.ndarray
    estimate_i: np.ndarray
    estimate_q: np.ndarray


@dataclass
class Result:
    valid: np.ndarray
    i: np.ndarray
    q: np.ndarray
    saturated: np.ndarray
    tracker: list


def _run_tracker(cfg, index, x_i, x_q, length, writes):
    phase = DECIMATION * index // cfg.trackers
    total = len(x_i)
    pad = 3 * DECIMATION
    m_i = np.zeros(total + pad, dtype=np.int64)
    m_q = np.zeros(total + pad, dtype=np.int64)
    theta = np.zeros(total, dtype=np.int64)
    response = CIC_RESPONSE[::-1]

    fll = FllState()
    nlms = NlmsState()
    assigned = cfg.freq[index] & MASK32
    pending = sorted((time, word) for time, tracker, word in writes if tracker == index)
    frequency = assigned
    next_frequency = assigned
    change_at = 0

    d = []
    y = [(0, 0)]
    errors = []
    phis = []
    locks = []
    angle = 0
    start = 0
    tau = phase
    while tau < total:
        # NCO and mixer up to the decimation instant
        span = np.arange(start, tau + 1)
        steps = np.where(span < change_at, frequency, next_frequency)
        chunk = (angle + np.concatenate(([0], np.cumsum(steps[:-1])))) & MASK32
        theta[start:tau + 1] = chunk
        angle = int((chunk[-1] + steps[-1]) & MASK32)
        frequency = next_frequency
        mixed_i, mixed_q = mix_down(x_i[start:tau + 1], x_q[start:tau + 1], chunk)
        m_i[pad + start:pad + tau + 1] = mixed_i
        m_q[pad + start:pad + tau + 1] = mixed_q

        # decimator, FIR form of the integrators and combs
        window = slice(pad + tau - 383, pad + tau - 1)
        sample = (int(np.dot(response, m_i[window])) >> 17, int(np.dot(response, m_q[window])) >> 17)
        previous = d[-1] if d else (0, 0)
        d.append(sample)

        # FLL and any FREQ write
        clear = bool(pending) and pending[0][0] <= tau
        if clear:
            while pending and pending[0][0] <= tau:
                assigned = pending.pop(0)[1] & MASK32
        errors.append(fll_update(fll, sample, previous, cfg.fll_kp, cfg.fll_ki, cfg.lock_threshold, clear))
        phis.append(fll.phi)
        locks.append(fll.locked)
        next_frequency = (assigned + fll.phi) & MASK32
        change_at = tau + FLL_APPLY

        # NLMS pass
        n = len(d) - 1
        history = [d[n - j] if n - j >= 0 else (0, 0) for j in range(TAPS + 1)]
        y.append(nlms_pass(nlms, history, y[n], cfg.nlms_mu))

        start = tau + 1
        tau += DECIMATION

    estimates = np.array(y, dtype=np.int64)
    u_i = cic_interpolate(estimates[:, 0], phase, length)
    u_q = cic_interpolate(estimates[:, 1], phase, length)
    estimate_i, estimate_q = mix_up(u_i, u_q, theta[:length])
    count = len(d)
    return TrackerTrace(phase, np.array(d, dtype=np.int64), estimates[:count + 1], np.array(errors),
                        np.array(phis, dtype=np.int64), np.array(locks), theta[:length], estimate_i, estimate_q)


def run(cfg, i, q, valid=None, freq_writes=()):
    """Run the data path on 12-bit samples i, q (valid defaults to all ones)."""
    length = len(i)
    valid = np.ones(length, dtype=bool) if valid is None else np.asarray(valid, dtype=bool)
    x_i = np.zeros(length + LOOKAHEAD, dtype=np.int64)
    x_q = np.zeros(length + LOOKAHEAD, dtype=np.int64)
    x_i[:length] = np.where(valid, i, 0)
    x_q[:length] = np.where(valid, q, 0)

    total_i = np.zeros(length, dtype=np.int64)
    total_q = np.zeros(length, dtype=np.int64)
    traces = []
    for index in range(cfg.trackers):
        if not (cfg.enable >> index) & 1:
            traces.append(None)
            continue
        trace = _run_tracker(cfg, index, x_i, x_q, length, freq_writes)
        total_i += trace.estimate_i
        total_q += trace.estimate_q
        traces.append(trace)

    raw_i = x_i[:length] - total_i
    raw_q = x_q[:length] - total_q
    out_i = np.where(valid, sat_array(raw_i, 12), 0)
    out_q = np.where(valid, sat_array(raw_q, 12), 0)
    saturated = valid & ((out_i != raw_i) | (out_q != raw_q))
    return Result(valid, out_i, out_q, saturated, traces)


def saturation_reads(saturated, reads):
    """SATURATION_COUNT for reads applied in the cycles of output samples reads (in order), from a count of 0.

    A read returns the saturated samples since the previous read, held at 65,535, and the count restarts with the
    read's own sample, which therefore goes to the next read.
    """
    saturated = np.asarray(saturated, dtype=bool)
    values = []
    last = 0
    for sample in reads:
        values.append(min(COUNT_LIMIT, int(np.count_nonzero(saturated[last:sample]))))
        last = sample
    return values


# Signals and measurement

def freq_word(frequency, fs):
    return int(round(frequency / fs * 2 ** 32)) & MASK32


def tone(length, amplitude, frequency, fs, drift=0.0, phase=0.0):
    """Complex tone whose frequency moves linearly by drift (Hz) over the length."""
    t = np.arange(length)
    cycles = (frequency * t + 0.5 * drift * t * t / length) / fs
    return amplitude * np.exp(1j * (2 * np.pi * cycles + phase))


def noise(length, rms, seed):
    generator = np.random.default_rng(seed)
    return rms / np.sqrt(2) * (generator.standard_normal(length) + 1j * generator.standard_normal(length))


def quantize(signal):
    i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return i, q


def suppression_db(reference, x_i, x_q, y_i, y_q, window):
    """Tone power at the output against the input over window, by correlation with the known tone."""
    probe = np.conj(reference[window])
    before = np.abs(np.sum((x_i[window] + 1j * x_q[window]) * probe))
    after = np.abs(np.sum((y_i[window] + 1j * y_q[window]) * probe))
    return 20 * np.log10(before / max(after, 1e-9))
