#!/usr/bin/env python3
"""Detector unit bench cases."""

import copy
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import detector  # noqa: E402

# Windows whose floor is set to the strongest level or history of a dry run
FLOOR_AT_LEVEL = {"floor_equal_level": "level", "floor_equal_history": "history"}

STRIDE = 12 + detector.POINTS

# Threshold of 8 over the mean, so that a tone that appears on a revisit passes the averaged history
REVISIT_CONFIG = 0x0058_0802

# Windows whose peaks must estimate their tones within three sixteenths of a bin. The averaged revisit keeps the ratio
# of the level steps only to the rounding of the average, so it is held to the tone and not to the first visit. Each
# tone's leakage moves the other's neighbour levels, and the first visit of the 7.8 tone reads 7.94 with four
# quotient bits.
NEAR_TONE = ("revisit_tone_appears", "first_visit_same_tones")
FRACTION_TOLERANCE = 3
END_NONE = 0
END_CAPTURE = 1
END_CYCLE = 2
FFT_WRITTEN = 1073


def tones(rng, specification, noise):
    n = np.arange(detector.POINTS)
    signal = np.zeros(detector.POINTS, dtype=complex)
    for bin_offset, amplitude in specification:
        phase = rng.uniform(0, 2 * np.pi)
        signal += amplitude * np.exp(1j * (2 * np.pi * (bin_offset - 16) * n / detector.POINTS + phase))
    signal += noise * (rng.standard_normal(detector.POINTS) + 1j * rng.standard_normal(detector.POINTS))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real + 1j * imaginary


def build_windows(rng):
    config = detector.CONFIG_RESET
    quiet = [(16.3, 0)]
    windows = [
        # name, channel, notch_enable, config, end kind, end value, reset, tones, noise
        ("none", 3, 1, config, END_NONE, 0, 0, quiet, 20),
        ("one", 7, 1, config, END_NONE, 0, 0, [(20, 4000)], 30),
        ("two", 9, 1, config, END_NONE, 0, 0, [(5.3, 3000), (26, 6000)], 30),
        ("three", 11, 1, config, END_NONE, 0, 0, [(3, 2500), (12.4, 9000), (28, 5000)], 30),
        ("four_tones", 12, 1, config, END_NONE, 0, 0, [(1, 2000), (9, 7000), (17.5, 4000), (30, 6000)], 30),
        ("revisit_average", 7, 1, config, END_NONE, 0, 0, [(20, 9000), (4, 3000)], 30),
        ("abort_capture", 20, 1, config, END_CAPTURE, 100, 0, [(8, 5000)], 30),
        ("after_capture_abort", 20, 1, config, END_NONE, 0, 0, [(8, 5000)], 30),
        ("abort_fft", 21, 1, config, END_CYCLE, 501, 0, [(10, 5000)], 30),
        ("back_to_back", 21, 1, config, END_NONE, 0, 0, [(10, 5000)], 30),
        ("abort_fft_last_write", 7, 1, config, END_CYCLE, FFT_WRITTEN - 1, 0, [(20, 9000)], 30),
        ("abort_fft_written", 7, 1, config, END_CYCLE, FFT_WRITTEN, 0, [(20, 9000)], 30),
        ("abort_last_fft_cycle", 7, 1, config, END_CYCLE, detector.END_KEEPS_HISTORY - 1, 0, [(20, 9000)], 30),
        ("abort_half_history", 7, 1, config, END_CYCLE, detector.END_KEEPS_HISTORY, 0, [(21, 9000)], 30),
        ("after_half_history", 7, 1, config, END_NONE, 0, 0, [(22, 9000)], 30),
        ("abort_last_half", 7, 1, config, END_CYCLE, detector.END_KEEPS_HALF_HISTORY - 1, 0, [(22, 9000)], 30),
        ("abort_after_history", 30, 1, config, END_CYCLE, detector.END_KEEPS_HALF_HISTORY, 0, [(15, 9000)], 30),
        ("abort_in_arm_cycle", 30, 1, config, END_CYCLE, detector.ARM_CYCLES, 0, [(15, 9000)], 30),
        ("end_after_arm", 31, 1, config, END_CYCLE, detector.ARM_CYCLES + 1, 0, [(2, 9000)], 30),
        ("notch_disabled", 9, 0, config, END_NONE, 0, 0, [(5.3, 3000), (26, 6000)], 30),
        ("revisit_before_reset", 9, 1, 0x0000_0003, END_NONE, 0, 0, [(5.3, 3000), (26, 6000)], 30),
        ("core_reset", 9, 1, config, END_NONE, 0, 1, [(6, 3000), (25, 6000)], 30),
        ("shift_zero_threshold_zero", 11, 1, 0x0000_0000, END_NONE, 0, 0, [(3, 2500), (28, 5000)], 300),
        ("shift_seven", 11, 1, 0x0000_0807, END_NONE, 0, 0, [(3, 2500), (28, 5000)], 30),
        ("threshold_max", 12, 1, 0x0000_FF02, END_NONE, 0, 0, [(9, 30000)], 30),
        ("full_scale", 40, 1, config, END_NONE, 0, 0, [(16, 32767 * 1.414)], 0),
        ("plateau", 41, 1, config, END_NONE, 0, 0, [(10.5, 8000), (23.5, 8000)], 0),
        ("noise_only", 79, 1, config, END_NONE, 0, 0, [(0, 0)], 3000),
        ("floor_quiet_line", 60, 1, config, END_NONE, 0, 0, [(0, 60)], 10),
        ("floor_weak_tone", 63, 1, config, END_NONE, 0, 0, [(11, 80), (20, 120)], 10),
        ("floor_first_visit", 61, 1, config, END_NONE, 0, 0, [(8, 4000)], 10),
        ("floor_tone_moved", 61, 1, config, END_NONE, 0, 0, [(24, 4000)], 10),
        ("floor_history_low", 61, 1, (config & ~0xFF_0000) | 0xA0_0000, END_NONE, 0, 0, [(24, 4000)], 10),
        ("floor_off", 62, 1, config & ~0xFF_0000, END_NONE, 0, 0, [(0, 60)], 10),
        ("floor_quiet_visit", 64, 1, config, END_NONE, 0, 0, [], 10),
        ("floor_equal_level", 64, 1, (config & ~0xFF00) | 0x0800, END_NONE, 0, 0, [(13, 400)], 10),
        ("floor_equal_history", 64, 1, (config & ~0xFF07) | 0x0807, END_NONE, 0, 0, [], 10),
        ("revisit_flat", 70, 1, config, END_NONE, 0, 0, [], 0),
        ("revisit_tone_appears", 70, 1, REVISIT_CONFIG, END_NONE, 0, 0, [(20.3, 9000), (7.8, 6000)], 0),
        ("first_visit_same_tones", 71, 1, REVISIT_CONFIG, END_NONE, 0, 0, [(20.3, 9000), (7.8, 6000)], 0),
        ("tie_half_bin", 72, 1, config, END_NONE, 0, 0, [(14.5, 9000)], 0),
    ]

    # Add random windows on a few channels, so that most of them revisit one
    for n in range(16):
        channel = int(rng.choice([50, 51, 52]))
        count = int(rng.integers(0, 4))
        specification = [(float(rng.uniform(0, 32)), float(rng.uniform(200, 12000))) for _ in range(count)]
        random_config = int(rng.integers(0, 8)) | (int(rng.integers(0, 48)) << 8) | (int(rng.integers(0, 200)) << 16)
        end_kind, end_value = END_NONE, 0
        if rng.random() < 0.3:
            end_kind, end_value = END_CYCLE, int(rng.integers(1, detector.ARM_CYCLES + 20))
        windows.append((f"random_{n}", channel, int(rng.random() < 0.9), random_config, end_kind, end_value,
                        int(rng.random() < 0.1), specification, float(rng.uniform(5, 400))))
    return windows


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/detector/unit")
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(20261224)
    model = detector.Detector()
    windows = build_windows(rng)

    commands = []
    samples = []
    expected = []
    names = []
    for name, channel, notch_enable, config, end_kind, end_value, reset_before, specification, noise in windows:
        block = tones(rng, specification, noise)
        if name == "full_scale":
            block = np.full(detector.POINTS, -32768 - 32768j)
            block[1::2] = 32767 + 32767j
        if reset_before:
            model.reset()
        end_cycle = None
        if end_kind == END_CAPTURE:
            end_cycle = 0
        elif end_kind == END_CYCLE:
            end_cycle = end_value
        if name in FLOOR_AT_LEVEL:
            trial = copy.deepcopy(model)
            trial_result = trial.run_window(block, channel, notch_enable, config, end_cycle)
            source = trial_result["level"] if FLOOR_AT_LEVEL[name] == "level" else trial.history[channel]
            config = (config & ~0xFF_0000) | (int(source.max()) << 16)
        result = model.run_window(block, channel, notch_enable, config, end_cycle)

        # Start the next window three cycles after this one ends
        quick = 0 if name == "abort_fft" else 1
        commands += [(reset_before << 16) | (notch_enable << 8) | channel, config, (end_kind << 28) | end_value, quick]
        for s in block:
            samples.append(((int(s.real) & 0xFFFF) << 16) | (int(s.imag) & 0xFFFF))

        history = model.history[channel]
        mask = 0
        words = []
        for word in range(4):
            bins = history[word * 8:word * 8 + 8]
            if np.all(bins >= 0):
                mask |= 1 << word
            value = 0
            for n, level in enumerate(bins):
                value |= (int(level) & 0xFF) << (8 * n)
            words += [value & 0xFFFFFFFF, value >> 32]

        fft_known = end_cycle is None or end_cycle >= FFT_WRITTEN
        flags = int(result["arm"]) | (int(result["arm_missed"]) << 1) | (int(fft_known) << 2) | (mask << 4)
        peak_word = 0
        for n in range(3):
            peak_word |= result["peak_valid"][n] << (16 + n)
            peak_word |= result["peak_bin"][n] << (5 * n)
            peak_word |= (result["peak_fraction"][n] & 0xF) << (20 + 4 * n)
        status_word = 0
        if "mean" in result and (end_cycle is None or end_cycle > detector.PEAKS_READY):
            status_word = (1 << 31) | (result["candidates"] << 16) | (result["mean"] << 8)
        block_words = [flags, peak_word, result["arm_cycles"], status_word] + words
        fft_words = [0] * detector.POINTS
        if fft_known:
            real, imaginary = result["fft"]
            fft_words = [((int(r) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for r, i in zip(real, imaginary)]
        expected += block_words + fft_words
        names.append(name)
        peaks = [result["peak_bin"][n] for n in range(3) if result["peak_valid"][n]]
        fractions = [result["peak_fraction"][n] for n in range(3) if result["peak_valid"][n]]
        print(f"case {len(names) - 1:2d} {name:26s} channel {channel:2d} arm {int(result['arm'])} "
              f"history {result['history_written']:4s} peaks {peaks} fractions {fractions}")

        # hold the model to the rules that these windows are built for
        if name in NEAR_TONE:
            positions = sorted(position for position, _ in specification)
            estimates = sorted(b + f / detector.FRACTION_STEPS for b, f in zip(peaks, fractions))
            if len(estimates) != len(positions) or any(abs(estimate - position) * detector.FRACTION_STEPS >
                                                       FRACTION_TOLERANCE for estimate, position in
                                                       zip(estimates, positions)):
                raise ValueError(f"{name}: estimates {estimates} for tones at {positions}")
        if name == "tie_half_bin":
            history = model.history[channel]
            tied = [n for n, b in enumerate(peaks) if b < detector.BINS - 1 and history[b] == history[b + 1]]
            if not tied or fractions[tied[0]] != detector.FRACTION_MAX:
                raise ValueError(f"{name}: no tie with +8/16 among peaks {peaks} fractions {fractions}")

    def write(path, values):
        with open(out / path, "w") as handle:
            handle.write(f"// generated by tests/unit/detector_cases.py\n")
            handle.writelines(f"{v:08x}\n" for v in values)

    write("commands.hex", commands)
    write("samples.hex", samples)
    write("expected.hex", expected)
    with open(out / "cases.txt", "w") as handle:
        handle.writelines(f"{n}\n" for n in names)
    print(f"wrote {len(names)} windows to {out}")


if __name__ == "__main__":
    main()
