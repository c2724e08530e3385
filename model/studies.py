"""Suppression figures of the reference model at the reset settings (python3 -m model.studies)."""

import sys
from dataclasses import replace

import numpy as np

from model.nbic_model import (CIC_RESPONSE, Config, cic_decimate, freq_word, mix_down, noise, quantize, run, suppression_db,
                              tone)

RATES = {"WIDE": 140e6, "NARROW": 112e6}
LENGTH = 50_000
WINDOW = 8_192
REFERENCE = 1024
NOISE_RMS = REFERENCE / np.sqrt(1000)
CARRIER = 12.3e6
MINIMUM_SEPARATION = 0.55


def _measure(cfg, fs, tones, seed, length=LENGTH, writes=()):
    """Run tones (amplitude, start frequency, drift, NCO frequency) over noise; suppression of each tone."""
    signal = noise(length, NOISE_RMS, seed)
    references = []
    for amplitude, frequency, drift, _ in tones:
        reference = tone(length, amplitude, frequency, fs, drift)
        references.append(reference)
        signal = signal + reference
    i, q = quantize(signal)
    cfg = replace(cfg, trackers=max(2, len(tones)), enable=(1 << len(tones)) - 1,
                  freq=[freq_word(nco, fs) for *_, nco in tones] + [0] * 3)
    result = run(cfg, i, q, freq_writes=writes)
    window = slice(length - WINDOW, length)
    figures = [suppression_db(reference, i, q, result.i, result.q, window) for reference in references]
    return figures, result


def drift(cfg, fs, seed=1):
    figures, result = _measure(cfg, fs, [(REFERENCE, CARRIER, 1e3, CARRIER)], seed)
    return figures[0], _locked_at(result, 0)


def acquisition(cfg, fs, level_db, seed=2):
    amplitude = REFERENCE * 10 ** (level_db / 20)
    figures, result = _measure(cfg, fs, [(amplitude, CARRIER + 20e3, 0.0, CARRIER)], seed)
    return figures[0], _locked_at(result, 0)


def far_tone(cfg, fs, frequency, seed=3):
    figures, result = _measure(cfg, fs, [(REFERENCE, frequency, 0.0, frequency)], seed)
    return figures[0], _locked_at(result, 0)


def noise_alone(cfg, fs, seed=6):
    i, q = quantize(noise(LENGTH, NOISE_RMS, seed))
    cfg = replace(cfg, enable=0b01, freq=[freq_word(CARRIER, fs), 0, 0])
    return _locked_at(run(cfg, i, q), 0)


def tone_pair(cfg, fs, separation, seed=4):
    low = CARRIER
    high = CARRIER + separation
    figures, _ = _measure(cfg, fs, [(REFERENCE, low, 0.0, low), (REFERENCE, high, 0.0, high)], seed)
    return min(figures)


def fixed_offset(cfg, fs, offset=3e3, seed=5):
    """FLL off, so the NCO stays offset from the tone."""
    cfg = replace(cfg, fll_kp=24, fll_ki=24)
    figures, _ = _measure(cfg, fs, [(REFERENCE, CARRIER + offset, 0.0, CARRIER)], seed)
    return figures[0]


def full_scale_corner(steps=512):
    """I = Q = 2047 while the NCO turns through 45 degrees and on: mixer saturation and decimator range."""
    length = 4096
    i = np.full(length, 2047, dtype=np.int64)
    q = np.full(length, 2047, dtype=np.int64)
    theta = (np.arange(length, dtype=np.int64) * ((1 << 29) // steps)) & 0xFFFFFFFF
    mixed_i, mixed_q = mix_down(i, q, theta)
    saturated = int(np.count_nonzero(np.maximum(np.abs(mixed_i), np.abs(mixed_q)) >= 2047))
    decimated = cic_decimate(mixed_i, 0)
    instants = np.arange(0, length, 128)
    exact = np.convolve(mixed_i, CIC_RESPONSE)[instants - 2] >> 17
    exact[0] = 0
    return saturated, int(np.max(np.abs(decimated))), bool(np.array_equal(decimated, exact))


def _locked_at(result, index):
    locked = result.tracker[index].locked[:LENGTH // 128]
    return int(np.argmax(locked)) * 128 if locked.any() else None


def _lock_text(cycle):
    return "no lock" if cycle is None else f"{cycle:,}"


def report(cfg):
    rows = []
    for mode, fs in RATES.items():
        figure, lock = drift(cfg, fs)
        rows.append((f"{mode}, drift 1 kHz", figure, _lock_text(lock)))
    for level in (0, -10, -20, -30):
        for mode, fs in RATES.items():
            figure, lock = acquisition(cfg, fs, level)
            rows.append((f"{mode}, 20 kHz offset, {level} dB", figure, _lock_text(lock)))
    for mode, fs in RATES.items():
        for frequency in (23.4e6, fs / 4):
            figure, lock = far_tone(cfg, fs, frequency)
            rows.append((f"{mode}, tone at {frequency / 1e6:.1f} MHz", figure, _lock_text(lock)))
    for mode, fs in RATES.items():
        minimum = MINIMUM_SEPARATION * fs / 128
        for separation in (200e3, 400e3, 500e3, minimum):
            rows.append((f"{mode}, pair {separation / 1e3:.0f} kHz apart", tone_pair(cfg, fs, separation), ""))
    rows.append(("NARROW, 3 kHz NCO offset, FLL off", fixed_offset(cfg, RATES["NARROW"]), ""))
    for mode, fs in RATES.items():
        rows.append((f"{mode}, noise alone", None, _lock_text(noise_alone(cfg, fs))))
    return rows


def main():
    cfg = Config()
    print(f"FLL_GAIN kp {cfg.fll_kp} ki {cfg.fll_ki}, NLMS_STEP {cfg.nlms_mu}, LOCK_THRESHOLD {cfg.lock_threshold}")
    print(f"{'case':44s} {'dB':>6s}  locked from")
    for name, figure, lock in report(cfg):
        shown = "-" if figure is None else f"{figure:.1f}"
        print(f"{name:44s} {shown:>6s}  {lock}")
    saturated, peak, exact = full_scale_corner()
    print(f"I = Q = 2047 through 45 degrees: {saturated} of 4096 mixer outputs saturated, "
          f"largest |d_n| {peak}, decimator exact: {exact}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
