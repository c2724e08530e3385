#!/usr/bin/env python3
"""Stimulus and expected output of the top-level testbench, from the reference model.

Run from the repository root: python3 tests/gen_cases.py [folder], which writes to tests/cases unless a folder is
given. The saturation count's cases come from this file as eco/saturation_count.patch changes it, and are kept in
the repository's own tests/cases, where the patched testbench reads them.
"""

import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import nbic_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
PATCHED = f"{COMMAND}, as eco/saturation_count.patch changes it"


def bench_trackers():
    """The tracker count of the design as built, as the testbench package states it."""
    text = (ROOT / "tb" / "nbic_tb_pkg.sv").read_text()
    return int(re.search(r"localparam int TRACKERS = (\d+);", text).group(1))


TRACKERS = bench_trackers()
ALL_TRACKERS = (1 << TRACKERS) - 1
WIDE = 140e6
NARROW = 112e6
REFERENCE = 1024
NOISE_RMS = REFERENCE / np.sqrt(1000)
MINIMUM_SEPARATION = 18_454_938
LEAST_DELAY = 313

# Registers
DELAY = 0x100
TRACKER_ENABLE = 0x104
FLL_GAIN = 0x108
NLMS_STEP = 0x10C
LOCK_THRESHOLD = 0x110
CORE_STATUS = 0x114
SATURATION_COUNT = 0x118
IRQ_STATUS = 0x00C


def freq_address(tracker):
    return 0x200 + 0x20 * tracker


def correction_address(tracker):
    return 0x204 + 0x20 * tracker


RESET = {DELAY: 512, TRACKER_ENABLE: 0, FLL_GAIN: 0x305, NLMS_STEP: 3, LOCK_THRESHOLD: 2048}
RESET.update({freq_address(k): 0 for k in range(TRACKERS)})

# The reset loop setting, written out, and the same with the FLL off
TRACKING = [(FLL_GAIN, 0x0305), (LOCK_THRESHOLD, 2048), (NLMS_STEP, 3)]
FLL_OFF = [(FLL_GAIN, 0x1818), (LOCK_THRESHOLD, 2048), (NLMS_STEP, 3)]

# Reads after a segment must hold from a little before its end until the bench has made them
READ_BEFORE = 64
READ_AFTER = 1536

# Lock probes: CORE_STATUS is read this many samples before and after each change of a lock state that has no
# other change within twice the distance, for the first few changes of a segment
PROBE_DISTANCE = 192
PROBE_CHANGES = 3


def word(i, q, junk):
    """An s_axis word: 12-bit I and Q with junk in the sign-extension bits, which the block must not read."""
    return (int(i) & 0xFFF) | ((int(junk) & 0xF) << 12) | ((int(q) & 0xFFF) << 16) | (((int(junk) >> 4) & 0xF) << 28)


def extended(i, q):
    return (int(i) & 0xFFFF) | ((int(q) & 0xFFFF) << 16)


class Case:
    """The segments of one bench run and the register state that carries from one to the next."""

    def __init__(self, name, seed, command=COMMAND):
        self.name = name
        self.command = command
        self.random = np.random.default_rng(seed)
        self.registers = dict(RESET)
        self.lines = []
        self.text = [f"trackers {TRACKERS}"]

    def reset_core(self):
        self.registers = dict(RESET)

    def config(self):
        gain = self.registers[FLL_GAIN]
        return model.Config(trackers=TRACKERS, delay=self.registers[DELAY], enable=self.registers[TRACKER_ENABLE],
                            freq=[self.registers[freq_address(k)] for k in range(TRACKERS)] + [0] * (3 - TRACKERS),
                            fll_kp=gain & 0x1F, fll_ki=(gain >> 8) & 0x1F, nlms_mu=self.registers[NLMS_STEP],
                            lock_threshold=self.registers[LOCK_THRESHOLD])

    def segment(self, name, signal, valid=None, writes=(), rate=0, tones=(), passing=(), window=None, tail=0,
                marks=None, freq_writes=(), reads=True, events_from=0, probes=None, flags=False):
        """Append one segment: the writes that end in its restart, its samples and what to read after it.

        tones are (amplitude, start frequency in Hz, drift in Hz over the segment, phase) as model.tone takes them,
        and window the samples over which the bench correlates input and output with each. The tones must be
        suppressed, and those in passing, which no tracker is assigned, must leave unchanged. With probes (by
        default where there are reads), the bench reads the lock states while the segment plays. With flags, bit 65
        of a sample's line marks an output that the model saturates.
        """
        fs = NARROW if rate else WIDE
        for address, value in writes:
            self.registers[address] = value
        length = len(signal)
        valid = np.ones(length, dtype=bool) if valid is None else np.asarray(valid, dtype=bool)
        i, q = model.quantize(signal)

        # The model runs on past the segment, so that the reads after it can be judged
        extra = tail + READ_AFTER + 4 * model.DECIMATION
        run_i = np.concatenate((i, np.zeros(extra, dtype=np.int64)))
        run_q = np.concatenate((q, np.zeros(extra, dtype=np.int64)))
        run_valid = np.concatenate((valid, np.zeros(extra, dtype=bool)))
        cfg = self.config()
        result = model.run(cfg, run_i, run_q, run_valid, freq_writes=freq_writes)
        for sample, tracker, value in freq_writes:
            self.registers[freq_address(tracker)] = value
        count = length + tail

        first = len(self.lines)
        junk = self.random.integers(0, 256, count)
        for t in range(count):
            if run_valid[t]:
                head = 1 | int(flags and result.saturated[t]) << 1
                self.lines.append(f"{head}_{word(run_i[t], run_q[t], junk[t]):08x}_{extended(result.i[t], result.q[t]):08x}")
            else:
                self.lines.append(f"0_{word(0, 0, junk[t]):08x}_00000000")

        self.text.append(f"segment {name} {first} {count} {self.registers[DELAY]} {rate}")
        for address, value in writes:
            self.text.append(f"write {address:03x} {value:08x}")
        kinds = [("tone", tone) for tone in tones] + [("pass", tone) for tone in passing]
        for kind, (amplitude, frequency, drift, phase) in kinds:
            self.text.append(f"{kind} {frequency / fs!r} {drift / (length * fs)!r} {phase / (2 * np.pi)!r}")
        if window is not None:
            self.text.append(f"window {window.start} {window.stop}")
            for index, (kind, (amplitude, frequency, drift, phase)) in enumerate(kinds):
                reference = model.tone(length, amplitude, frequency, fs, drift, phase)
                figure = model.suppression_db(reference, i, q, result.i[:length], result.q[:length], window)
                self.text.append(f"# tone {index}: the model gives {figure:.2f} dB")
        for sample, tracker, value in freq_writes:
            self.text.append(f"freq {sample} {tracker} {value:08x}")
        for mark, sample in (marks or {}).items():
            self.text.append(f"mark {mark} {sample}")
        if reads if probes is None else probes:
            self._probes(result, length)
        if reads:
            self._reads(result, count, valid, events_from)
        return result

    def _probes(self, result, length):
        """CORE_STATUS reads on either side of the first lock changes, in order of their samples."""
        found = []
        for k, trace in enumerate(result.tracker):
            if trace is None:
                continue
            instants = trace.phase + model.DECIMATION * np.arange(len(trace.locked))
            before = np.concatenate(([False], trace.locked[:-1]))
            changes = instants[trace.locked != before]
            for instant in changes[:PROBE_CHANGES]:
                others = changes[changes != instant]
                if np.any(np.abs(others - instant) <= 2 * PROBE_DISTANCE):
                    continue
                state = bool(trace.locked[np.searchsorted(instants, instant)])
                for sample, locked in ((instant - PROBE_DISTANCE, not state), (instant + PROBE_DISTANCE, state)):
                    if 0 <= sample < length:
                        found.append((sample, k, locked))
        for sample, k, locked in sorted(found):
            self.text.append(f"probe {sample} {CORE_STATUS:03x} {int(locked) << k:08x} {1 << k:08x}")

    def _reads(self, result, end, valid, events_from):
        """Register values that hold from just before the segment's end until the bench has read them.

        A status bit whose value could still change while the bench reads it, or whose event lies close to
        events_from, is left out of the mask.
        """
        start = end - READ_BEFORE
        stop = end + READ_AFTER
        status = 0
        status_mask = 0x0001_0100
        interrupts = 0
        interrupt_mask = 0x900 | ALL_TRACKERS | ALL_TRACKERS << 4
        for k in range(TRACKERS):
            self.text.append(f"read {freq_address(k):03x} {self.registers[freq_address(k)]:08x} ffffffff")
            trace = result.tracker[k]
            if trace is None:
                self.text.append(f"read {correction_address(k):03x} 00000000 ffffffff")
                status_mask |= 1 << k
                interrupt_mask &= ~(0x11 << k)
                continue
            instants = trace.phase + model.DECIMATION * np.arange(len(trace.phi))
            reached = instants <= stop
            phi = trace.phi[reached]
            locked = trace.locked[reached]
            instants = instants[reached]
            settled = instants > start - 2 * model.DECIMATION
            if len(set(phi[settled])) == 1:
                self.text.append(f"read {correction_address(k):03x} {int(phi[-1]) & 0xFFFFFFFF:08x} ffffffff")
            if len(set(locked[settled])) == 1:
                status_mask |= 1 << k
                status |= int(locked[-1]) << k

            # Lock changes after events_from, none of them close to it or to the reads
            before = np.concatenate(([False], locked[:-1]))
            changed = locked != before
            near = np.abs(instants - events_from) < 4 * model.DECIMATION
            if np.any(changed & settled) or (events_from and np.any(changed & near)):
                interrupt_mask &= ~(0x11 << k)
            counted = (instants >= events_from) & ~settled
            interrupts |= int(np.any(locked & ~before & counted)) << k
            interrupts |= int(np.any(~locked & before & counted)) << (4 + k)

        # With fewer than two trackers enabled no pair can be flagged, so no separation event either
        enable = self.registers[TRACKER_ENABLE]
        enabled = [k for k in range(TRACKERS) if enable >> k & 1]
        pairs = [(j, k) for j in enabled for k in enabled if j < k]
        for j, k in pairs:
            difference = (self.registers[freq_address(k)] - self.registers[freq_address(j)]) & 0xFFFFFFFF
            difference = difference - (1 << 32) if difference >= 1 << 31 else difference
            status |= int(abs(difference) < MINIMUM_SEPARATION) << 8
        if not pairs:
            interrupt_mask |= 1 << 9
        status |= int(end >= self.registers[DELAY]) << 16
        interrupts |= int(np.any(result.saturated[events_from:end])) << 8
        self.text.append(f"read {CORE_STATUS:03x} {status:08x} {status_mask:08x}")
        self.text.append(f"read {IRQ_STATUS:03x} {interrupts:08x} {interrupt_mask:08x}")

    def write(self, folder):
        (folder / f"{self.name}.hex").write_text(f"// {self.command}\n" + "\n".join(self.lines) + "\n")
        (folder / f"{self.name}.txt").write_text(f"# {self.command}\n" + "\n".join(self.text) + "\n")


# Signals

def tones_over_noise(case, length, fs, tones, noise_rms=NOISE_RMS):
    signal = model.noise(length, noise_rms, int(case.random.integers(1 << 30)))
    for amplitude, frequency, drift, phase in tones:
        signal = signal + model.tone(length, amplitude, frequency, fs, drift, phase)
    return signal


def with_gaps(case, length, gapped, share=0.12):
    """Valid flags: random gaps and two longer pauses over the first samples, then every cycle."""
    valid = np.ones(length, dtype=bool)
    valid[1:gapped] = case.random.random(gapped - 1) >= share
    valid[gapped // 3:gapped // 3 + 40] = False
    valid[2 * gapped // 3:2 * gapped // 3 + 150] = False
    return valid


def setup(delay, enable, frequencies, loop=TRACKING):
    """Frequencies and loop setting, then the write that restarts the data path."""
    writes = [(freq_address(k), model.freq_word(f, fs)) for k, (f, fs) in enumerate(frequencies)]
    writes += loop
    writes.append((DELAY, delay))
    writes.append((TRACKER_ENABLE, enable))
    return writes


# Runs

def workload(name="workload", seed=11, rate=0, fs=WIDE):
    """The tracker follows a drifting tone while a weaker one, assigned to no tracker, passes."""
    case = Case(name, seed)
    length = 12_000
    tones = [(REFERENCE, 12.3e6 + 2e3, 1e3, 0.0)]
    passing = [(724, 23.4e6 - 5e3, -1e3, 1.0)]
    case.segment("workload", tones_over_noise(case, length, fs, tones + passing), with_gaps(case, length, 4_000),
                 writes=setup(512, 0b01, [(12.3e6, fs)]), rate=rate, tones=tones, passing=passing,
                 window=slice(8_000, 12_000), tail=1_200, marks={"steady_from": 4_000, "steady_to": length})
    return case


def tone_run(name, rate, fs):
    """The window ends with sample 49,999, 50,000 cycles after the tone starts. The output latency is left out."""
    case = Case(name, 12 + rate)
    length = 50_000
    tones = [(REFERENCE, 12.3e6, 1e3, 0.0)]
    case.segment("tone", tones_over_noise(case, length, fs, tones), writes=setup(512, 0b01, [(12.3e6, fs)]),
                 rate=rate, tones=tones, window=slice(length - 8_192, length), tail=1_200)
    return case


def resets():
    case = Case("resets", 14)
    tones = [(REFERENCE, 12.3e6 + 1e3, 0.0, 0.0)]
    passing = [(REFERENCE, 23.4e6 - 1e3, 0.0, 2.0)]
    writes = setup(512, 0b01, [(12.3e6, WIDE)])
    case.segment("before_core_reset", tones_over_noise(case, 4_000, WIDE, tones + passing), writes=writes,
                 reads=False)
    case.reset_core()
    case.segment("cfg_reset", tones_over_noise(case, 6_000, WIDE, tones + passing), writes=writes, tones=tones,
                 passing=passing, window=slice(2_000, 6_000), tail=1_200, marks={"cfg_reset": 3_000},
                 events_from=3_000, probes=False)

    # Saturated outputs around resets, one or two at a time, each with the input idle after it
    case.reset_core()
    spiked(case, "spike", [600])
    spiked(case, "spike_pair", [600, 624])
    spiked(case, "spike_later", [601])
    return case


def spiked(case, name, spikes, length=1_300):
    """A tone that the tracker follows, with full-scale samples against its estimate at spikes.

    Each of them, and nothing else, saturates the output, so the bench knows how often the saturation status
    changes. The mark names the last.
    """
    tones = [(REFERENCE, 12.3e6 + 1e3, 0.0, 0.0)]
    writes = setup(512, 0b01, [(12.3e6, WIDE)])
    signal = tones_over_noise(case, length, WIDE, tones)
    i, q = model.quantize(signal)
    cfg = model.Config(trackers=TRACKERS, delay=512, enable=0b01, freq=[model.freq_word(12.3e6, WIDE), 0, 0])
    trace = model.run(cfg, i, q).tracker[0]
    for spike in spikes:
        signal[spike] = complex(-2048 if trace.estimate_i[spike] > 0 else 2047,
                                -2048 if trace.estimate_q[spike] > 0 else 2047)
    result = case.segment(name, signal, writes=writes, reads=False, probes=False, flags=True,
                          marks={"spike": spikes[-1]})
    saturated = list(np.flatnonzero(result.saturated[:length]))
    if saturated != list(spikes):
        raise SystemExit(f"{name}: saturated outputs at {saturated}, expected {spikes}")


def rate():
    case = Case("rate", 15)
    tones = [(REFERENCE, 12.3e6 + 1e3, 0.0, 0.0)]
    passing = [(REFERENCE, 23.4e6 - 1e3, 0.0, 2.0)]
    case.segment("narrow", tones_over_noise(case, 6_000, NARROW, tones + passing), with_gaps(case, 6_000, 1_500),
                 writes=setup(512, 0b01, [(12.3e6, NARROW)]), rate=1, tones=tones, passing=passing,
                 window=slice(2_000, 6_000), tail=1_200, marks={"cfg_reset": 3_000}, events_from=3_000, probes=False)
    return case


def delay():
    case = Case("delay", 16)
    tones = [(REFERENCE, 23.4e6, 0.0, 0.0), (REFERENCE, 35e6, 0.0, 1.0)]
    writes = setup(LEAST_DELAY, 0b01, [(23.4e6, WIDE)])
    case.segment("at_minimum", tones_over_noise(case, 5_000, WIDE, tones), writes=writes, reads=False)
    case.segment("at_maximum", tones_over_noise(case, 5_000, WIDE, tones), writes=[(DELAY, 1023)], reads=False)
    case.segment("back_to_minimum", tones_over_noise(case, 4_000, WIDE, tones), writes=[(DELAY, LEAST_DELAY)],
                 tail=1_200)

    # The bench cuts the first by a DELAY write and starts the second in the cycle that becomes sample 0
    case.segment("running", tones_over_noise(case, 3_000, WIDE, tones), writes=setup(512, 0b01, [(23.4e6, WIDE)]),
                 reads=False)
    case.segment("restarted", tones_over_noise(case, 5_000, WIDE, tones), writes=[(DELAY, 700)], tones=tones[:1],
                 passing=tones[1:], window=slice(3_000, 5_000), tail=1_200)
    return case


def interrupt():
    case = Case("interrupt", 17)
    length = 9_000
    flip = 6_000
    amplitude = 2_000
    signal = tones_over_noise(case, length, WIDE, [(amplitude, 12.3e6, 0.0, 0.0)], noise_rms=amplitude / np.sqrt(1000))
    reference = model.tone(length, amplitude, 12.3e6, WIDE)
    signal[flip:] -= 2 * reference[flip:]

    # Pairs of samples against the estimate, each pair giving two saturated outputs in a row. The odd spacing
    # moves them through both phases of clk_cfg against clk_core.
    spikes = 3_300 + 301 * np.arange(8)
    for spike in spikes:
        signal[spike:spike + 2] -= 2 * reference[spike:spike + 2]

    moved = model.freq_word(12.3e6 + 1e3, WIDE)
    write_at = 20 * model.DECIMATION + 24
    result = case.segment("full_scale", signal, writes=setup(512, 0b01, [(12.3e6, WIDE)]), tail=1_200,
                          freq_writes=[(write_at, 0, moved)], probes=False,
                          marks={"flip": flip, "spikes_from": spikes[0], "spikes_every": 301, "spikes": len(spikes)})
    paired = np.zeros(length, dtype=bool)
    paired[spikes] = True
    paired[spikes + 1] = True
    if np.any(result.saturated[:flip] != paired[:flip]):
        raise SystemExit("interrupt: the outputs before the flip do not saturate in the pairs alone")

    # The estimate follows the flip within about 70 samples, which gives one burst of outputs that saturate
    # in every cycle
    start = flip + int(np.argmax(result.saturated[flip:length]))
    stop = start
    while stop < length and result.saturated[stop]:
        stop += 1
    if stop - start < 48:
        raise SystemExit(f"interrupt: only {stop - start} saturated samples in a row after the flip")
    case.text.append(f"mark saturated_from {start}")
    case.text.append(f"mark saturated_to {stop}")
    return case


def separation():
    """The tracked tone has a neighbour at the minimum separation on each side, which must pass.

    With one tracker no pair of enabled trackers exists, so the separation flag of a close pair cannot be
    raised at the top level, and the reads expect it low throughout.
    """
    if TRACKERS != 1:
        raise SystemExit("separation: the run is written for one tracker")
    case = Case("separation", 18)
    low = 12.3e6
    step = 0.55 * WIDE / model.DECIMATION
    tones = [(REFERENCE, low, 0.0, 0.0)]
    passing = [(REFERENCE, low + step, 0.0, 1.0), (REFERENCE, low - step, 0.0, 2.0)]
    case.segment("pair", tones_over_noise(case, 10_000, WIDE, tones + passing),
                 writes=setup(512, 0b111, [(low, WIDE)]), tones=tones, passing=passing,
                 window=slice(6_000, 10_000), tail=1_200)
    return case


def tone_edges():
    """23.4 MHz and a tone near fs / 4 in each mode, the tracker on one of them while the other passes."""
    case = Case("tone_edges", 19)
    for mode, rate, fs, far in (("wide", 0, WIDE, 35e6), ("narrow", 1, NARROW, 28e6)):
        for name, tracked, other in ((f"edges_{mode}", 23.4e6, far), (f"edges_{mode}_far", far, 23.4e6)):
            tones = [(REFERENCE, tracked, 0.0, 0.0)]
            passing = [(REFERENCE, other, 0.0, 1.0)]
            case.segment(name, tones_over_noise(case, 8_000, fs, tones + passing),
                         writes=setup(512, 0b01, [(tracked, fs)]), rate=rate, tones=tones, passing=passing,
                         window=slice(4_000, 8_000), tail=1_200)
    return case


def levels():
    """Acquisition from 20 kHz at 0, -10, -20 and -30 dB with the reset loop setting."""
    case = Case("levels", 20)
    for level, length in ((0, 8_000), (10, 8_000), (20, 8_000), (30, 12_000)):
        tones = [(REFERENCE * 10 ** (-level / 20), 12.3e6 + 20e3, 0.0, 0.0)]
        case.segment(f"level_{level}", tones_over_noise(case, length, WIDE, tones),
                     writes=setup(512, 0b01, [(12.3e6, WIDE)]), tones=tones, window=slice(length - 4_000, length),
                     tail=1_200)
    return case


def narrow_offset():
    case = Case("narrow_offset", 21)
    tones = [(REFERENCE, 12.3e6 + 3e3, 0.0, 0.0)]
    signal = tones_over_noise(case, 10_000, NARROW, tones)
    for name, length in (("offset_minimum", LEAST_DELAY), ("offset_maximum", 1023)):
        case.segment(name, signal, writes=setup(length, 0b01, [(12.3e6, NARROW)], loop=FLL_OFF), rate=1,
                     tones=tones, window=slice(6_000, 10_000), tail=1_200)

    # The tone steps by 200 kHz just after the lock is gained, so the lock is lost again 16 samples later
    # counted from the first decimated sample after the lock
    step_at = 1_850
    length = 5_000
    frequency = np.where(np.arange(length) < step_at, 12.3e6, 12.5e6)
    stepped = model.noise(length, NOISE_RMS, int(case.random.integers(1 << 30)))
    stepped = stepped + REFERENCE * np.exp(2j * np.pi * np.cumsum(frequency) / NARROW)
    result = case.segment("lock_then_step", stepped, writes=setup(512, 0b01, [(12.3e6, NARROW)], loop=FLL_OFF),
                          rate=1, tail=1_200)
    changes = np.flatnonzero(np.diff(result.tracker[0].locked.astype(int)))
    if list(changes[:2] + 1) != [15, 31]:
        raise SystemExit(f"lock_then_step: lock changes at decimated samples {changes[:2] + 1}, expected 15 and 31")

    # I = Q = 2047 while the NCO turns 45 degrees every 512 samples
    full = np.full(4_096, 2047 + 2047j)
    case.segment("full_scale_corner", full, writes=[(freq_address(0), 1 << 20), (DELAY, 512), (TRACKER_ENABLE, 0b01)],
                 rate=1, tail=1_200)
    return case


def square_bursts(fs, plan):
    """Full-scale square waves at fs / 8, with zeros in the stretches that plan's (kind, length) pairs name quiet.

    A tracker on 5 fs / 8 takes the square wave's -3rd harmonic, whose estimate has the opposite sign to the input
    in I or Q at each of the eight phases, so every output of a burst saturates once the estimate has formed.
    """
    signal = []
    for kind, length in plan:
        if kind == "quiet":
            signal.append(np.zeros(length, dtype=complex))
        else:
            signal.append(model.tone(length, 1e6, fs / 8, fs, 0.0, 0.2))
    bounds = np.cumsum([0] + [length for _, length in plan])
    return np.concatenate(signal), bounds


def saturation_count():
    """Bursts of saturated outputs between quiet stretches, in WIDE and then in NARROW.

    The marks give the bounds of each stretch and what SATURATION_COUNT returns to reads made in the quiet stretches
    on either side of a burst. The WIDE segment's long burst runs past 65,535 saturated outputs, and its last burst
    is left for the first read in NARROW.
    """
    case = Case("saturation_count", 23, PATCHED)
    plans = (
        ("count_wide", 0, WIDE, [("quiet", 600), ("burst", 3_000), ("quiet", 1_000), ("reset", 2_000),
                                 ("quiet", 1_000), ("hold", 66_000), ("quiet", 1_000), ("last", 400),
                                 ("quiet", 600)]),
        ("count_narrow", 1, NARROW, [("quiet", 600), ("burst", 3_000), ("quiet", 1_000), ("reset", 3_000),
                                     ("quiet", 600)]),
    )
    for name, rate, fs, plan in plans:
        signal, bounds = square_bursts(fs, plan)
        writes = [(freq_address(0), 0xA000_0000)] + TRACKING + [(DELAY, 512), (TRACKER_ENABLE, 0b01)]
        marks = {}
        for index, (kind, _) in enumerate(plan):
            if kind != "quiet":
                marks[f"{kind}_from"] = int(bounds[index])
                marks[f"{kind}_to"] = int(bounds[index + 1])
        result = case.segment(name, signal, writes=writes, rate=rate, tail=1_200, reads=False, probes=False,
                              flags=True, marks=marks)
        saturated = result.saturated[:len(signal)]

        # Each burst as reads in the quiet stretches on either side of it see it
        for index, (kind, length) in enumerate(plan):
            stretch = saturated[bounds[index]:bounds[index + 1]]
            if kind == "quiet":
                if np.any(stretch):
                    raise SystemExit(f"saturation_count: {name} saturates in the quiet stretch at {bounds[index]}")
                continue
            if np.count_nonzero(stretch) < length - 512:
                raise SystemExit(f"saturation_count: {name} saturates only {np.count_nonzero(stretch)} of {length}")
            reads = [int(bounds[index]) - 1, int(bounds[index + 1]) + 1]
            case.text.append(f"mark {kind}_count {model.saturation_reads(saturated, reads)[1]}")
    return case


RUNS = [workload, lambda: tone_run("tone_wide", 0, WIDE), lambda: tone_run("tone_narrow", 1, NARROW), resets, rate,
        delay, interrupt, separation, tone_edges, levels, narrow_offset,
        lambda: workload("workload_narrow", 22, 1, NARROW), saturation_count]


def main():
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    folder.mkdir(parents=True, exist_ok=True)
    for build in RUNS:
        case = build()
        case.write(folder)
        print(f"{case.name}: {len(case.lines)} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
