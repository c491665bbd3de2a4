"""Notch bank model."""

import math
import sys

SECTIONS = 3
CHANNELS = 80
BINS = 32
POINTS = 256
SAMPLE_CYCLES = 18
FRACTION_STEPS = 16

COEFFICIENT_ONE = 1 << 14
FRACTION = 10
ACCUMULATOR_MIN = -32767 << FRACTION
ACCUMULATOR_MAX = (1 << 25) - 1
SAMPLE_LIMIT = 32767
PRODUCT_ROUNDING = 1 << 13
PRODUCT_SHIFT = 14
NORMALIZE_SHIFT = 4
MU_BASE_SHIFT = 2

CONFIG_RESET = 0x002A_2BD7

# Cycle of each event after the sample strobe, by multiplier count
OUTPUT_CYCLE = 7
Y_CYCLE = (4, 5, 6)
V_CYCLE = (7, 8, 9)
SCHEDULE = {
    1: dict(gradient_write=(10, 11, 12), normalize_write=(13, 14, 15)),
    2: dict(gradient_write=(10, 11, 12), normalize_write=(11, 12, 13)),
}
# A write is decided, and cut by a window end, in its schedule cycle and lands one cycle later
WRITE_DELAY = 1


def rounded(value):
    return math.floor(value + 0.5)


def bin_coefficient(b):
    angle = 2 * math.pi * (b - 16) / POINTS
    return rounded(COEFFICIENT_ONE * math.cos(angle)), rounded(COEFFICIENT_ONE * math.sin(angle))


def bin_edge(m):
    return rounded(COEFFICIENT_ONE * math.sin(2 * math.pi * (m - 16.5) / POINTS))


def start_coefficient(b, fraction):
    angle = 2 * math.pi * (b - 16 + fraction / FRACTION_STEPS) / POINTS
    return rounded(COEFFICIENT_ONE * math.cos(angle)), rounded(COEFFICIENT_ONE * math.sin(angle))


BIN_COEFFICIENT = [bin_coefficient(b) for b in range(BINS)]
BIN_EDGE = [bin_edge(m) for m in range(BINS + 1)]
START_COEFFICIENT = {(b, f): start_coefficient(b, f) for b in range(BINS) for f in range(-7, 9)}


def fraction_value(code):
    """Fraction of a 4-bit code: 0 to 8 as they are, 9 to 15 for -7 to -1."""
    return code - FRACTION_STEPS if code > FRACTION_STEPS // 2 else code


def saturate(value, low=-SAMPLE_LIMIT, high=SAMPLE_LIMIT):
    return max(low, min(high, value))


def saturate_accumulator(value):
    return saturate(value, ACCUMULATOR_MIN, ACCUMULATOR_MAX)


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conjugate(a):
    return a[0], -a[1]


def parity(value):
    return bin(value).count("1") & 1


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_word(accumulator, channel, section):
    real = to_unsigned(accumulator[0], 26)
    imaginary = to_unsigned(accumulator[1], 26)
    tag = (channel << 2) | section
    return (real << 38) | (imaginary << 12) | (tag << 3) | (parity(real) << 2) | (parity(imaginary) << 1) | parity(tag)


def unpack_word(word):
    real = (word >> 38) & ((1 << 26) - 1)
    imaginary = (word >> 12) & ((1 << 26) - 1)
    tag = (word >> 3) & 0x1FF
    check = (parity(real) << 2) | (parity(imaginary) << 1) | parity(tag)
    return (to_signed(real, 26), to_signed(imaginary, 26)), tag, check == word & 7


def coefficient_bin(coefficient):
    """Nearest bin of a 16-bit coefficient, or None outside the channel."""
    real, imaginary = coefficient
    if real <= 0 or imaginary < BIN_EDGE[0] or imaginary >= BIN_EDGE[BINS]:
        return None
    found = 0
    for bit in (16, 8, 4, 2, 1):
        if imaginary >= BIN_EDGE[found | bit]:
            found |= bit
    return found


class NotchConfig:
    def __init__(self, word):
        self.pole_shift = word & 0xF
        self.mu_shift = (word >> 4) & 0xF
        self.normalize = (word >> 8) & 1
        self.restore = (word >> 9) & 1
        self.acquisition_shift = (word >> 10) & 0xF
        self.acquisition_samples = ((word >> 14) & 0xF) * 16
        self.payload_pole_step = (word >> 18) & 3
        self.payload_mu_step = (word >> 20) & 3
        self.coarse_start = (word >> 22) & 1

    def pole(self, payload):
        return min(self.pole_shift + self.payload_pole_step, 15) if payload else self.pole_shift

    def tracking_shift(self, payload):
        return min(self.mu_shift + self.payload_mu_step, 15) if payload else self.mu_shift


class NotchBank:
    def __init__(self, multipliers=1):
        assert multipliers in SCHEDULE
        self.multipliers = multipliers
        self.schedule = SCHEDULE[multipliers]
        self.memory = {}
        self.reset()

    def reset(self):
        self.valid = [False] * (CHANNELS * SECTIONS)
        self.accumulator = [(0, 0)] * SECTIONS
        self.v = [(0, 0)] * SECTIONS
        self.armed = [False] * SECTIONS
        self.source = [0] * SECTIONS
        self.usable = [False] * SECTIONS
        self.check_failed = [False] * SECTIONS
        self.config = NotchConfig(CONFIG_RESET)
        self.channel = 0
        self.samples = 0
        self.last = None

    def coefficient16(self, section):
        real, imaginary = self.accumulator[section]
        return real >> FRACTION, imaginary >> FRACTION

    def coefficients(self):
        return [self.coefficient16(section) for section in range(SECTIONS)]

    def stored(self, channel):
        """Read the three state words of a channel as the prefetch does."""
        words = []
        for section in range(SECTIONS):
            address = SECTIONS * channel + section
            word = self.memory.get(address, 0)
            accumulator, tag, parity_ok = unpack_word(word)
            checked = parity_ok and tag == (channel << 2) | section
            coefficient = (accumulator[0] >> FRACTION, accumulator[1] >> FRACTION)
            found = coefficient_bin(coefficient)
            usable = self.valid[address] and checked and found is not None
            words.append(dict(accumulator=accumulator, bin=found, usable=usable,
                              check_failed=self.valid[address] and not checked))
        return words

    def arm(self, channel, peak_valid, peak_bin, config, peak_fraction=(0, 0, 0)):
        self.config = NotchConfig(config)
        self.channel = channel
        self.samples = 0
        words = self.stored(channel)
        self.usable = [word["usable"] for word in words]
        self.check_failed = [word["check_failed"] for word in words]
        taken = [False] * SECTIONS
        for section in range(SECTIONS):
            self.source[section] = 0
            self.armed[section] = bool(peak_valid[section])
            if not peak_valid[section]:
                self.accumulator[section] = (0, 0)
                continue
            choice = None
            if self.config.restore:
                for index, word in enumerate(words):
                    if word["usable"] and not taken[index] and abs(word["bin"] - peak_bin[section]) <= 1:
                        choice = index
                        break
            if choice is None:
                fraction = 0 if self.config.coarse_start else peak_fraction[section]
                real, imaginary = START_COEFFICIENT[peak_bin[section], fraction]
                self.accumulator[section] = (real << FRACTION, imaginary << FRACTION)
            else:
                taken[choice] = True
                self.source[section] = choice + 1
                self.accumulator[section] = words[choice]["accumulator"]

    def _sample(self, sample, cut, payload=False):
        config = self.config
        inputs = []
        outputs = []
        x = sample
        for section in range(SECTIONS):
            y = x
            if self.armed[section] and Y_CYCLE[section] < cut:
                a = self.coefficient16(section)
                product = multiply(a, self.v[section])
                p = ((product[0] + PRODUCT_ROUNDING) >> PRODUCT_SHIFT, (product[1] + PRODUCT_ROUNDING) >> PRODUCT_SHIFT)
                y = (saturate(x[0] - p[0]), saturate(x[1] - p[1]))
            inputs.append(x)
            outputs.append(y)
            x = y
        writes = []
        for section in range(SECTIONS):
            if not self.armed[section]:
                self.v[section] = (0, 0)
                continue
            v = self.v[section]
            a = self.coefficient16(section)
            accumulator = self.accumulator[section]
            if self.schedule["gradient_write"][section] < cut:
                gradient = multiply(x, conjugate(v))
                acquiring = self.samples < config.acquisition_samples
                shift = MU_BASE_SHIFT + (config.acquisition_shift if acquiring else config.tracking_shift(payload))
                accumulator = (saturate_accumulator(accumulator[0] + (gradient[0] >> shift)),
                               saturate_accumulator(accumulator[1] + (gradient[1] >> shift)))
                writes.append(self.schedule["gradient_write"][section])
            if config.normalize and self.schedule["normalize_write"][section] < cut:
                power = a[0] * a[0] + a[1] * a[1]
                error = saturate(((1 << 28) - power) >> 15)
                accumulator = (saturate_accumulator(accumulator[0] + ((a[0] * error) >> NORMALIZE_SHIFT)),
                               saturate_accumulator(accumulator[1] + ((a[1] * error) >> NORMALIZE_SHIFT)))
                writes.append(self.schedule["normalize_write"][section])
            self.accumulator[section] = accumulator
            if V_CYCLE[section] < cut:
                section_in = inputs[section]
                section_out = outputs[section]
                pole = config.pole(payload)
                self.v[section] = (saturate(section_in[0] - section_out[0] + (section_out[0] >> pole)),
                                   saturate(section_in[1] - section_out[1] + (section_out[1] >> pole)))
            else:
                self.v[section] = (0, 0)
        self.busy = max(writes) + WRITE_DELAY + 1 if writes else 0
        return x

    def push(self, fe_i, fe_q, sync_found=False):
        """sync_found is the demodulator's lc_sync_found as seen in the cycle of this sample's strobe."""
        self.last = dict(sample=(int(fe_i), int(fe_q)), accumulator=list(self.accumulator), v=list(self.v),
                         armed=list(self.armed), samples=self.samples, payload=bool(sync_found))
        output = self._sample(self.last["sample"], SAMPLE_CYCLES, self.last["payload"])
        self.samples = min(self.samples + 1, 255)
        return output

    def end_window(self, cycles_after_strobe=None):
        """Disarm and write back; the cycle count places window_end against the last strobe."""
        output = None
        if self.last is not None and cycles_after_strobe is not None and cycles_after_strobe < SAMPLE_CYCLES:
            self.accumulator = list(self.last["accumulator"])
            self.v = list(self.last["v"])
            self.armed = list(self.last["armed"])
            self.samples = self.last["samples"]
            output = self._sample(self.last["sample"], cycles_after_strobe, self.last["payload"])
            self.samples = min(self.samples + 1, 255)
        for section in range(SECTIONS):
            if self.armed[section]:
                address = SECTIONS * self.channel + section
                self.memory[address] = pack_word(self.accumulator[section], self.channel, section)
                self.valid[address] = True
        self.armed = [False] * SECTIONS
        self.last = None
        return output

    def status(self):
        word = sum(int(armed) << section for section, armed in enumerate(self.armed))
        word |= sum(source << (3 + 2 * section) for section, source in enumerate(self.source))
        word |= sum(int(usable) << (9 + section) for section, usable in enumerate(self.usable))
        word |= sum(int(failed) << (12 + section) for section, failed in enumerate(self.check_failed))
        return word


def write_rom(stream):
    lines = ["// Notch bin tables", "// Generated by model/notch.py rom. Do not edit.", "",
             "module rx_notch_rom (",
             "  input  logic [4:0]         bin,",
             "  input  logic [3:0]         fraction,",
             "  input  logic [5:0]         edge_index,",
             "  output logic signed [15:0] coefficient_re,",
             "  output logic signed [15:0] coefficient_im,",
             "  output logic signed [15:0] edge_value",
             ");", "",
             "  always_comb begin", "    case ({bin, fraction})"]
    for b in range(BINS):
        for code in range(FRACTION_STEPS):
            real, imaginary = START_COEFFICIENT[b, fraction_value(code)]
            lines.append(f"      9'd{b * FRACTION_STEPS + code}: begin")
            lines.append(f"        coefficient_re = {'-' if real < 0 else ''}16'sd{abs(real)};")
            lines.append(f"        coefficient_im = {'-' if imaginary < 0 else ''}16'sd{abs(imaginary)};")
            lines.append("      end")
    lines += ["      default: begin", "        coefficient_re = '0;", "        coefficient_im = '0;", "      end",
              "    endcase", "  end", "",
              "  always_comb begin", "    case (edge_index)"]
    for m in range(BINS + 1):
        value = BIN_EDGE[m]
        lines.append(f"      6'd{m}: edge_value = {'-' if value < 0 else ''}16'sd{abs(value)};")
    lines += ["      default: edge_value = '0;", "    endcase", "  end", "", "endmodule"]
    stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if sys.argv[1:] == ["rom"]:
        write_rom(sys.stdout)
    else:
        print(f"bin edges {BIN_EDGE[0]} .. {BIN_EDGE[BINS]}")
        print(f"bin 0 {BIN_COEFFICIENT[0]}, bin 16 {BIN_COEFFICIENT[16]}, bin 31 {BIN_COEFFICIENT[31]}")
