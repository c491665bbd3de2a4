"""Detector model."""

import math
import sys

import numpy as np

CHANNELS = 80
BINS = 32
POINTS = 256
STAGES = 8
TWIDDLE_ONE = 1 << 10

SAMPLE_CYCLES = 18
ARM_STROBES = 64
ARM_OFFSET_SAMPLES = POINTS - 1 + ARM_STROBES
ARM_CYCLES = ARM_STROBES * SAMPLE_CYCLES

# Window end cycle, counted from the last captured strobe, against the history
END_KEEPS_HISTORY = 1089
END_KEEPS_HALF_HISTORY = 1097
PEAKS_READY = 1133

CONFIG_RESET = 0x0058_1802

# Fraction estimate: quotient bits of the ratio, and the fraction range in sixteenths of a bin
QUOTIENT_BITS = 4
FRACTION_STEPS = 16
FRACTION_MIN = -7
FRACTION_MAX = 8


def sine_table():
    return [math.floor(TWIDDLE_ONE * math.sin(2 * math.pi * m / POINTS) + 0.5) for m in range(POINTS // 4 + 1)]


SINE = sine_table()


def twiddle(k):
    if k <= 64:
        real = SINE[64 - k]
        imaginary = -SINE[k]
    else:
        real = -SINE[k - 64]
        imaginary = -SINE[128 - k]
    return real, imaginary


def bit_reverse(n):
    return int(f"{n:08b}"[::-1], 2)


def magnitude(real, imaginary):
    large = max(abs(int(real)), abs(int(imaginary)))
    small = min(abs(int(real)), abs(int(imaginary)))
    return large + (small >> 2) + (small >> 3)


def log_magnitude(value):
    value = int(value)
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    mantissa = ((value << 4) >> exponent) & 15
    return 16 * exponent + mantissa


def kernel_level(offset):
    """Log power of a bin at this offset from a tone, on the log scale of log_magnitude, for the unwindowed FFT."""
    if abs(offset) < 1e-12:
        return 0.0
    gain = abs(math.sin(math.pi * offset) / (POINTS * math.sin(math.pi * offset / POINTS)))
    return 16 * math.log2(gain)


def kernel_ratio(fraction):
    """(L+ - L-) / (2 L0 - L- - L+) of a noiseless tone at this fraction of a bin above the peak bin."""
    rise = kernel_level(fraction) - kernel_level(fraction + 1)
    fall = kernel_level(fraction) - kernel_level(fraction - 1)
    return (rise - fall) / (rise + fall)


def kernel_fraction(ratio):
    """Inverse of kernel_ratio on 0 to one half, by bisection."""
    low, high = 0.0, 0.5
    for _ in range(60):
        middle = (low + high) / 2
        if kernel_ratio(middle) < ratio:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def fraction_table(quotient_bits=QUOTIENT_BITS):
    """Fraction for each sign and quotient of the ratio: the middle of the fractions that give the quotient."""
    steps = 1 << quotient_bits
    table = {}
    for quotient in range(steps):
        low = kernel_fraction(quotient / steps)
        high = 0.5 if quotient == steps - 1 else kernel_fraction((quotient + 1) / steps)
        value = math.floor(FRACTION_STEPS * (low + high) / 2 + 0.5)
        table[0, quotient] = min(value, FRACTION_MAX)
        table[1, quotient] = max(-value, FRACTION_MIN)
    return table


FRACTION_TABLE = fraction_table()


def ratio_quotient(rise, fall, quotient_bits):
    """Restoring divide of |rise - fall| by rise + fall, as the peak pick does it."""
    remainder = abs(rise - fall)
    divisor = rise + fall
    quotient = 0
    for _ in range(quotient_bits):
        trial = 2 * remainder - divisor
        quotient = 2 * quotient + (trial >= 0)
        remainder = trial if trial >= 0 else 2 * remainder
    return quotient


def estimate_fraction(below, level, above, bin_index):
    """Fraction of a bin from a peak and its two neighbours; a peak on an edge bin takes its centre."""
    if bin_index in (0, BINS - 1):
        return 0
    rise = level - below
    fall = level - above
    return FRACTION_TABLE[int(rise < fall), ratio_quotient(rise, fall, QUOTIENT_BITS)]


def decode_config(config):
    return {"average_shift": config & 7, "threshold": (config >> 8) & 0xFF, "floor": (config >> 16) & 0xFF}


def round_even(value, shift):
    """Arithmetic shift right, rounding to nearest with ties to even."""
    value = np.asarray(value, dtype=np.int64)
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


class Detector:
    def __init__(self):
        self.history = np.full((CHANNELS, BINS), -1, dtype=np.int64)
        self.reset()

    def reset(self):
        """Core reset: valid flags cleared, spectrum memory kept."""
        self.valid = np.zeros(CHANNELS, dtype=bool)
        self.peak_valid = [0, 0, 0]
        self.peak_bin = [0, 0, 0]
        self.peak_fraction = [0, 0, 0]

    def fft(self, samples):
        samples = np.asarray(samples)
        real = round_even(np.real(samples).astype(np.int64), 1)
        imaginary = round_even(np.imag(samples).astype(np.int64), 1)
        order = np.array([bit_reverse(n) for n in range(POINTS)])
        bank_real = np.zeros(POINTS, dtype=np.int64)
        bank_imaginary = np.zeros(POINTS, dtype=np.int64)
        bank_real[order] = real
        bank_imaginary[order] = imaginary

        for stage in range(STAGES):
            span = 1 << stage
            slot = np.arange(POINTS // 2)
            top = ((slot >> stage) << (stage + 1)) | (slot & (span - 1))
            bottom = top + span
            index = (slot & (span - 1)) << (STAGES - 1 - stage)
            w_real = np.array([twiddle(k)[0] for k in index], dtype=np.int64)
            w_imaginary = np.array([twiddle(k)[1] for k in index], dtype=np.int64)

            a_real = bank_real[top]
            a_imaginary = bank_imaginary[top]
            b_real = bank_real[bottom]
            b_imaginary = bank_imaginary[bottom]
            product_real = (b_real * w_real - b_imaginary * w_imaginary + 256) >> 9
            product_imaginary = (b_real * w_imaginary + b_imaginary * w_real + 256) >> 9

            new_real = np.empty_like(bank_real)
            new_imaginary = np.empty_like(bank_imaginary)
            new_real[top] = round_even(2 * a_real + product_real, 2)
            new_imaginary[top] = round_even(2 * a_imaginary + product_imaginary, 2)
            new_real[bottom] = round_even(2 * a_real - product_real, 2)
            new_imaginary[bottom] = round_even(2 * a_imaginary - product_imaginary, 2)
            bank_real = new_real
            bank_imaginary = new_imaginary
            if max(np.abs(bank_real).max(), np.abs(bank_imaginary).max()) > 32767:
                raise OverflowError(f"FFT stage {stage} leaves 16 bits")
        return bank_real, bank_imaginary

    def log_spectrum(self, fft_real, fft_imaginary):
        index = (np.arange(BINS) - 16) % POINTS
        return np.array([log_magnitude(magnitude(fft_real[n], fft_imaginary[n])) for n in index], dtype=np.int64)

    def average(self, old, level, shift, first):
        if first:
            return level.copy()
        rounding = (1 << (shift - 1)) if shift > 0 else 0
        return old + ((level - old + rounding) >> shift)

    def pick_peaks(self, history, threshold, floor, level):
        mean = int(history.sum()) >> 5
        padded = np.concatenate(([0], history, [0]))
        candidates = []
        for b in range(BINS):
            value = padded[b + 1]
            reaches_floor = value >= floor or level[b] >= floor
            if value > padded[b] and value >= padded[b + 2] and value > mean + threshold and reaches_floor:
                candidates.append((-int(value), b))
        candidates.sort()
        peaks = [b for _, b in candidates[:3]]
        fractions = [estimate_fraction(padded[b], padded[b + 1], padded[b + 2], b) for b in peaks]
        return peaks, fractions, mean, len(candidates)

    def run_window(self, samples, channel, notch_enable, config, end_cycle=None):
        """end_cycle: window end in cycles after the last captured strobe (<= 0 ends the capture)."""
        fields = decode_config(config)
        result = {
            "arm": False,
            "arm_missed": True,
            "peak_valid": [0, 0, 0],
            "peak_bin": [0, 0, 0],
            "peak_fraction": [0, 0, 0],
            "arm_offset_samples": ARM_OFFSET_SAMPLES,
            "arm_cycles": ARM_CYCLES,
            "history_written": "none",
        }
        if end_cycle is not None and end_cycle <= 0:
            return result

        fft_real, fft_imaginary = self.fft(samples)
        level = self.log_spectrum(fft_real, fft_imaginary)
        result["fft"] = (fft_real, fft_imaginary)
        result["level"] = level
        if end_cycle is not None and end_cycle < END_KEEPS_HISTORY:
            return result

        first = not self.valid[channel]
        new = self.average(self.history[channel], level, fields["average_shift"], first)
        if end_cycle is not None and end_cycle < END_KEEPS_HALF_HISTORY:
            for half_start in (0, 16):
                self.history[channel, half_start:half_start + 8] = new[half_start:half_start + 8]
            self.valid[channel] = False
            result["history_written"] = "half"
            return result

        self.history[channel] = new
        self.valid[channel] = True
        result["history_written"] = "full"
        peaks, fractions, mean, count = self.pick_peaks(new, fields["threshold"], fields["floor"], level)
        result["mean"] = mean
        result["candidates"] = count
        if end_cycle is not None and end_cycle <= ARM_CYCLES:
            return result

        # the list shows without notch_enable too, and only arms with it
        peak_valid = [0, 0, 0]
        peak_bin = [0, 0, 0]
        peak_fraction = [0, 0, 0]
        for n, b in enumerate(peaks):
            peak_bin[n] = b
            peak_fraction[n] = fractions[n]
            peak_valid[n] = int(bool(notch_enable))
        result.update(arm=True, arm_missed=False, peak_valid=peak_valid, peak_bin=peak_bin,
                      peak_fraction=peak_fraction)
        return result


def write_sine_module(path):
    lines = [
        "// Quarter-wave sine table",
        "// Generated by model/detector.py --write-sine; edit the generator, not this file.",
        "",
        "module rx_detector_sine (",
        "  input  logic [6:0]  index,",
        "  output logic [10:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for m, s in enumerate(SINE):
        lines.append(f"      7'd{m}: value = 11'd{s};")
    lines += [
        "      default: value = 11'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_fraction_module(path):
    width = QUOTIENT_BITS + 1
    lines = [
        "// Fraction of a bin from the quotient of the level ratio",
        "// Generated by model/detector.py --write-fraction; edit the generator, not this file.",
        "",
        "module rx_detector_fraction (",
        "  input  logic       negative,",
        f"  input  logic [{QUOTIENT_BITS - 1}:0] quotient,",
        "  output logic [3:0] fraction",
        ");",
        "",
        "  always_comb begin",
        "    case ({negative, quotient})",
    ]
    for negative in (0, 1):
        for quotient in range(1 << QUOTIENT_BITS):
            code = FRACTION_TABLE[negative, quotient] & (FRACTION_STEPS - 1)
            lines.append(f"      {width}'d{(negative << QUOTIENT_BITS) | quotient}: fraction = 4'd{code};")
    lines += [
        "      default: fraction = 4'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--write-sine":
        write_sine_module(sys.argv[2])
        print(f"wrote {sys.argv[2]}")
    elif len(sys.argv) == 3 and sys.argv[1] == "--write-fraction":
        write_fraction_module(sys.argv[2])
        print(f"wrote {sys.argv[2]}")
    else:
        print("usage: detector.py --write-sine rtl/rx_detector_sine.sv")
        print("       detector.py --write-fraction rtl/rx_detector_fraction.sv")
        sys.exit(1)
