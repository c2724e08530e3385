#!/usr/bin/env python3
"""Write the data path unit testbench's vectors from the reference model.

A case is one or two runs (a restart between them). Each run's directory entries hold the input stream, the expected
m_axis stream with the saturation pulse and, for every enabled tracker, the model's decimated samples, estimates and
FLL corrections, which the testbench's estimator and FLL stand-ins replay.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.nbic_model import (Config, cic_interpolate, freq_word, mix_down, mix_up, noise, quantize, run,  # noqa: E402
                              tone)

WIDE = 140e6
NARROW = 112e6
NOISE_RMS = 32.0


def word(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def sample_word(valid, i, q):
    return (int(valid) << 24) | ((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF)


def write_hex(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def signal(spec):
    length = spec["length"]
    total = noise(length, spec.get("noise", NOISE_RMS), spec["seed"])
    for amplitude, frequency, stop in spec["tones"]:
        burst = tone(length, amplitude, frequency, spec["fs"])
        burst[stop or length:] = 0
        total = total + burst
    i, q = quantize(total)
    valid = np.ones(length, dtype=bool)
    if spec.get("gaps"):
        generator = np.random.default_rng(spec["seed"] + 100)
        valid[1:] = generator.random(length - 1) > spec["gaps"]
    return i, q, valid


TWO_TONES = [(1024, 23.4e6 + 3e3, None), (700, 35.0e6 - 5e3, None)]

CASES = {
    # a tone at 23.4 MHz and one near fs/4 in WIDE, at the least delay and at the longest with input gaps
    "two_tones_least_delay": [dict(fs=WIDE, delay=313, length=12_000, enable=0b11, tones=TWO_TONES,
                                   nco=[23.4e6, 35.0e6], seed=11)],
    "two_tones_longest_delay": [dict(fs=WIDE, delay=1023, length=12_000, enable=0b11, tones=TWO_TONES,
                                     nco=[23.4e6, 35.0e6], gaps=0.2, seed=12)],
    # NARROW, tracker 1 alone with a 3 kHz NCO offset and a FREQ write in traffic
    "narrow_offset_write": [dict(fs=NARROW, delay=700, length=12_000, enable=0b10,
                                 tones=[(1500, 28.0e6 + 3e3, None)], nco=[0.0, 28.0e6], gaps=0.05, seed=13,
                                 writes=[(5_000, 1, 28.0e6 + 2e3)])],
    # a full-scale tone that stops under strong noise: mixer and output saturation
    "tone_stops": [dict(fs=WIDE, delay=512, length=8_000, enable=0b01, tones=[(2895, 17.5e6, 4_000)],
                        nco=[17.5e6, 0.0], noise=700.0, seed=14)],
    # a DELAY write in traffic: restart, then a new run at another delay
    "restart_new_delay": [dict(fs=WIDE, delay=600, length=5_000, enable=0b11, tones=TWO_TONES,
                               nco=[23.4e6, 35.0e6], seed=15),
                          dict(fs=WIDE, delay=313, length=6_000, enable=0b11, tones=TWO_TONES,
                               nco=[23.4e6, 35.0e6], gaps=0.1, seed=16)],
    # a TRACKER_ENABLE write in traffic: tracker 0 alone, then tracker 1 alone
    "restart_switch_trackers": [dict(fs=WIDE, delay=900, length=4_000, enable=0b01, tones=TWO_TONES,
                                     nco=[23.4e6, 35.0e6], seed=19),
                                dict(fs=WIDE, delay=450, length=5_000, enable=0b10, tones=TWO_TONES,
                                     nco=[23.4e6, 35.0e6], seed=20)],
    # one and three trackers
    "one_tracker": [dict(trackers=1, fs=NARROW, delay=400, length=8_000, enable=0b1,
                         tones=[(1024, -20.0e6, None)], nco=[-20.0e6], seed=17)],
    "three_trackers": [dict(trackers=3, fs=WIDE, delay=800, length=10_000, enable=0b111,
                            tones=[(1024, 5.0e6, None), (800, 23.4e6, None), (600, -35.0e6, None)],
                            nco=[5.0e6 + 2e3, 23.4e6, -35.0e6], gaps=0.1, seed=18)],
}


def trackers_of(name):
    return CASES[name][0].get("trackers", 2)


def generate(name, directory):
    directory.mkdir(parents=True, exist_ok=True)
    runs = CASES[name]
    trackers = trackers_of(name)
    args = []
    summary = []
    for index, spec in enumerate(runs):
        length = spec["length"]
        i, q, valid = signal(spec)
        freq = [freq_word(f, spec["fs"]) for f in spec["nco"]] + [0] * 3
        writes = [(sample, k, freq_word(f, spec["fs"])) for sample, k, f in spec.get("writes", [])]
        cfg = Config(trackers=trackers, delay=spec["delay"], enable=spec["enable"], freq=freq[:3])
        result = run(cfg, i, q, valid, freq_writes=writes)

        write_hex(directory / f"input{index}.hex", [sample_word(v, a, b) for v, a, b in zip(valid, i, q)], 8)
        expected = [(int(s) << 33) | (int(v) << 32) | (word(a, b) if v else 0)
                    for s, v, a, b in zip(result.saturated, result.valid, result.i, result.q)]
        write_hex(directory / f"output{index}.hex", expected, 9)
        frames = 0
        for k, trace in enumerate(result.tracker):
            if trace is None:
                continue
            frames = len(trace.d)
            write_hex(directory / f"decimated{index}_{k}.hex", [word(a, b) for a, b in trace.d], 8)
            write_hex(directory / f"estimate{index}_{k}.hex", [word(a, b) for a, b in trace.y], 8)
            write_hex(directory / f"correction{index}_{k}.hex", [int(p) for p in trace.phi], 8)

        # a FREQ write at bus time T is taken by the first decimation instant at or after T - 8
        args += [f"+delay{index}={spec['delay']}", f"+enable{index}={spec['enable']}",
                 f"+length{index}={length}", f"+decimated{index}={frames}"]
        args += [f"+freq{index}_{k}={freq[k]}" for k in range(trackers)]
        for sample, k, value in writes:
            args += [f"+write_time={sample + 8}", f"+write_tracker={k}", f"+write_freq={value}"]
        summary.append(f"{int(result.valid.sum())} valid, {int(result.saturated.sum())} saturated")
    args.append(f"+runs={len(runs)}")
    (directory / "plusargs").write_text(" ".join(args) + "\n")
    return "; ".join(summary)


# Stage vectors: the NCO table and down mixer over every table entry, then the interpolator and up mixer on
# estimates up to full scale
STAGE_LENGTH = 4096
STAGE_FREQ_DOWN = 1 << 22
STAGE_FREQ_UP = 0x1234567
STAGE_FRAMES = 40


def generate_stages(directory):
    directory.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(21)
    t = np.arange(STAGE_LENGTH)
    i = generator.integers(-2048, 2048, STAGE_LENGTH)
    q = generator.integers(-2048, 2048, STAGE_LENGTH)
    corners = np.array([(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047)])
    i[1024:2048] = corners[t[1024:2048] % 4, 0]
    q[1024:2048] = corners[t[1024:2048] % 4, 1]
    theta = (t * STAGE_FREQ_DOWN) & 0xFFFFFFFF
    mixed_i, mixed_q = mix_down(i, q, theta)
    write_hex(directory / "down_input.hex", [sample_word(1, a, b) for a, b in zip(i, q)], 8)
    write_hex(directory / "down_output.hex", [word(a, b) for a, b in zip(mixed_i, mixed_q)], 8)

    # steps between full-scale estimates overshoot in the interpolator and saturate u and the estimate
    y = generator.integers(-32768, 32768, (STAGE_FRAMES, 2))
    y[:2] = 0
    y[10:14] = 32767
    y[14:18] = -32768
    length = 128 * STAGE_FRAMES
    u_i = cic_interpolate(y[:, 0], 385, length)
    u_q = cic_interpolate(y[:, 1], 385, length)
    theta = (np.arange(length) * STAGE_FREQ_UP) & 0xFFFFFFFF
    est_i, est_q = mix_up(u_i, u_q, theta)
    write_hex(directory / "up_input.hex", [word(a, b) for a, b in y], 8)
    write_hex(directory / "up_output.hex", [word(a, b) for a, b in zip(est_i, est_q)], 8)
    saturated = int(np.sum(np.abs(u_i) == 8191) + np.sum(u_i == -8192) + np.sum(np.abs(est_i) >= 2047))
    return f"{STAGE_LENGTH} mixer samples, {length} interpolated samples, {saturated} saturated"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/unit_b/cases")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    print(f"stages: {generate_stages(pathlib.Path(args.out) / 'stages')}")
    for name in args.cases:
        print(f"{name}: {generate(name, pathlib.Path(args.out) / name)}")


if __name__ == "__main__":
    main()
