#!/usr/bin/env python3
"""Write the datapath unit testbench's vectors from the reference model.

Each case directory holds the input stream, the expected m_axis stream and, for every enabled tracker, the model's
decimated samples, estimates and FLL corrections, which the estimator and FLL stand-ins replay.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.nbic_model import Config, freq_word, noise, quantize, run, tone  # noqa: E402

WIDE = 140e6
NARROW = 112e6


def word(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def sample_word(valid, i, q):
    return (int(valid) << 24) | ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)


def write_hex(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def signal(length, fs, tones, noise_rms, seed, gaps):
    total = noise(length, noise_rms, seed)
    for amplitude, frequency, drift in tones:
        total = total + tone(length, amplitude, frequency, fs, drift)
    i, q = quantize(total)
    valid = np.ones(length, dtype=bool)
    if gaps:
        generator = np.random.default_rng(seed + 100)
        valid[1:] = generator.random(length - 1) > gaps
    return i, q, valid


CASES = {
    # two trackers, WIDE, one tone at 23.4 MHz and one near fs/4, least delay
    "two_tones_least_delay": dict(fs=WIDE, delay=313, length=12_000, enable=0b11,
                                  tones=[(1024, 23.4e6 + 3e3, 0.0), (700, 35.0e6 - 5e3, 0.0)],
                                  nco=[23.4e6, 35.0e6], gaps=0.0, seed=11),
    # the same at the longest delay, with gaps in the input stream
    "two_tones_longest_delay": dict(fs=WIDE, delay=1023, length=12_000, enable=0b11,
                                    tones=[(1024, 23.4e6 + 3e3, 0.0), (700, 35.0e6 - 5e3, 0.0)],
                                    nco=[23.4e6, 35.0e6], gaps=0.2, seed=12),
    # NARROW tone with a 3 kHz NCO offset, tracker 1 alone, odd delay, and a FREQ write mid-run
    "narrow_offset_write": dict(fs=NARROW, delay=700, length=12_000, enable=0b10,
                                tones=[(1500, 28.0e6 + 3e3, 0.0)], nco=[0.0, 28.0e6], gaps=0.05, seed=13,
                                writes=[(5_000, 1, 28.0e6 + 2e3)]),
    # full-scale input, saturating mixers and output
    "full_scale": dict(fs=WIDE, delay=512, length=6_000, enable=0b01,
                       tones=[(2895, 17.5e6, 0.0)], nco=[17.5e6, 0.0], gaps=0.0, seed=14),
}


def generate(name, spec, directory, trackers):
    directory.mkdir(parents=True, exist_ok=True)
    length = spec["length"]
    i, q, valid = signal(length, spec["fs"], spec["tones"], 32.0, spec["seed"], spec["gaps"])
    freq = [freq_word(f, spec["fs"]) for f in spec["nco"]] + [0] * 3
    writes = [(sample, tracker, freq_word(f, spec["fs"])) for sample, tracker, f in spec.get("writes", [])]
    cfg = Config(trackers=trackers, delay=spec["delay"], enable=spec["enable"], freq=freq[:3])
    result = run(cfg, i, q, valid, freq_writes=writes)

    write_hex(directory / "input.hex", [sample_word(v, a, b) for v, a, b in zip(valid, i, q)], 8)
    expected = [(int(v) << 32) | (word(a, b) if v else 0) for v, a, b in zip(result.valid, result.i, result.q)]
    write_hex(directory / "output.hex", expected, 9)
    for k, trace in enumerate(result.tracker):
        if trace is None:
            continue
        write_hex(directory / f"decimated{k}.hex", [word(a, b) for a, b in trace.d], 8)
        write_hex(directory / f"estimate{k}.hex", [word(a, b) for a, b in trace.y], 8)
        write_hex(directory / f"correction{k}.hex", [int(p) for p in trace.phi], 8)

    # plusargs for the bench: configuration and the write, whose bus time is 8 cycles after the model's sample
    args = [f"+delay={spec['delay']}", f"+enable={spec['enable']}", f"+length={length}",
            f"+decimated={min(len(t.d) for t in result.tracker if t is not None)}"]
    args += [f"+freq{k}={freq[k]}" for k in range(trackers)]
    for sample, tracker, value in writes:
        args += [f"+write_time={sample + 8}", f"+write_tracker={tracker}", f"+write_freq={value}"]
    (directory / "plusargs").write_text(" ".join(args) + "\n")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/unit_b/cases")
    parser.add_argument("--trackers", type=int, default=2)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        result = generate(name, CASES[name], pathlib.Path(args.out) / name, args.trackers)
        print(f"{name}: {int(result.valid.sum())} valid samples, {int(result.saturated.sum())} saturated")


if __name__ == "__main__":
    main()
