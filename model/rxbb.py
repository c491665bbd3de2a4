# Receive baseband top model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import demod as demod_model  # noqa: E402
import detector as detector_model  # noqa: E402
import front_end as front_end_model  # noqa: E402
import notch as notch_model  # noqa: E402

CAPTURE_WORDS = 256
HEADER_SYMBOLS = 58
CHANNELS = 80

# Sample timing in core cycles, for ADC sample n on the pins at clk_adc edge a = n + 1
TAKEN_CYCLE = 9
STROBE_CYCLE = 34
FRONT_END_CYCLES = 18

# Window control: the window opens on the eleventh strobe from this many cycles after the start edge on
WINDOW_START_GAP = 2
WINDOW_SETTLE_STROBES = 10
NCO_LOAD_DELAY = 1
WINDOW_END_DELAY = 1

CTRL_RX_ENABLE = 0x1
CTRL_NOTCH_ENABLE = 0x2
CTRL_CAPTURE_ENABLE = 0x4

START_REFUSED = 0x01
CHANNEL_REFUSED = 0x02
PAYLOAD_MORE = 0x08
ARM_MISSED = 0x10


def taken_cycle(index):
    return 6 * (index + 1) + TAKEN_CYCLE


def strobe_cycle(index):
    return 6 * (index + 1) + STROBE_CYCLE


def pack_pair(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


class Window:
    def __init__(self, channel, start_cycle, ctrl):
        self.channel = channel
        self.start_cycle = start_cycle
        self.ctrl = ctrl
        self.first_sample = None
        self.first_strobe = None
        self.settle = 0
        self.end_cycle = None
        self.fe_out = []
        self.notch_out = []
        self.adc_taken = []
        self.adc_taken_first = None
        self.symbols = []
        self.symbol_strobes = []
        self.arm = None
        self.payload_words = {}
        self.payload_bits = 0
        self.payload_more = False
        self.capture = None
        self.coefficients = None
        self.flags = 0


class Receiver:
    """Chains the unit models on the core's sample grid."""

    def __init__(self, adc_i, adc_q, multipliers=1):
        self.adc_i = [int(value) for value in adc_i]
        self.adc_q = [int(value) for value in adc_q]
        self.front_end = front_end_model.FrontEnd()
        self.detector = detector_model.Detector()
        self.notch = notch_model.NotchBank(multipliers)
        self.demod = demod_model.Demod()
        self.config = {
            "front_end": front_end_model.CONFIG_RESET,
            "detector": detector_model.CONFIG_RESET,
            "notch": notch_model.CONFIG_RESET,
            "demod": demod_model.CONFIG_RESET,
        }
        self.ctrl = 0
        self.sync_word = 0
        self.flags = 0
        self.windows = []
        self.sample_count = 0
        self.next_stop = None

    def run(self, events, first_adc, last_adc):
        """Play events (cycle, name, value) over the taken ADC samples first_adc to last_adc - 1.

        Names: start (channel), stop, ctrl, sync, mod, config.front_end, config.detector, config.notch,
        config.demod.
        """
        pending = sorted(events, key=lambda event: event[0])
        cursor = 0
        window = None
        mod_value = 0
        load_cycle = None
        for index in range(first_adc, last_adc):
            taken = taken_cycle(index)

            # apply the actions registered before this sample's strobe could open a window
            strobe = strobe_cycle(index)
            while cursor < len(pending) and pending[cursor][0] + WINDOW_START_GAP <= strobe:
                cycle, name, value = pending[cursor]
                cursor += 1
                if name == "start":
                    if window is not None or not self.ctrl & CTRL_RX_ENABLE:
                        self.flags |= START_REFUSED
                    elif value >= CHANNELS:
                        self.flags |= CHANNEL_REFUSED
                    else:
                        window = Window(value, cycle, self.ctrl)
                        load_cycle = cycle + NCO_LOAD_DELAY
                elif name == "stop":
                    if window is not None and window.end_cycle is None:
                        window.end_cycle = cycle + WINDOW_END_DELAY
                elif name == "ctrl":
                    self.ctrl = value
                elif name == "sync":
                    self.sync_word = value
                elif name == "mod":
                    mod_value = value
                elif name.startswith("config."):
                    self.config[name[7:]] = value
                    if name == "config.front_end":
                        self.front_end.set_config(value)

            # load the NCO for the samples taken after the load
            if load_cycle is not None and taken >= load_cycle + 1:
                self.front_end.load_channel(window.channel if window is not None else 0)
                load_cycle = None

            output = self.front_end.push_adc(self.adc_i[index], self.adc_q[index])
            if (window is not None and window.first_strobe is not None and taken >= window.first_strobe
                    and (window.end_cycle is None or taken < window.end_cycle)):
                if not window.adc_taken:
                    window.adc_taken_first = index
                window.adc_taken.append((self.adc_i[index], self.adc_q[index]))
            if output is None:
                continue

            # look ahead to the stop that ends this window, for the detector's abort rule
            self.next_stop = next((event[0] for event in pending[cursor:] if event[1] == "stop"), None)

            # close the window when its end comes before this strobe
            if window is not None and window.end_cycle is not None and window.end_cycle <= strobe:
                self.close(window, strobe)
                window = None

            # open the window on the eleventh strobe after the start
            if window is not None and window.first_sample is None and window.settle < WINDOW_SETTLE_STROBES:
                window.settle += 1
            elif window is not None and window.first_sample is None:
                window.first_sample = self.sample_count
                window.first_strobe = strobe
                self.demod.start_window(self.config["demod"], self.sync_word)

            if window is not None and window.first_sample is not None:
                self.sample(window, output, mod_value, strobe)
            self.sample_count = (self.sample_count + 1) & 0xFFFFFF
        return self.windows

    def sample(self, window, output, mod_value, strobe):
        index = len(window.fe_out)
        window.fe_out.append(output)

        # arm the notches once the capture has been transformed
        if index == CAPTURE_WORDS - 1:
            samples = [complex(i, q) for i, q in window.fe_out]
            notch_enable = 1 if window.ctrl & CTRL_NOTCH_ENABLE else 0
            end = None
            if window.end_cycle is not None:
                end = window.end_cycle - strobe
            elif self.next_stop is not None:
                end = self.next_stop + WINDOW_END_DELAY - strobe
            window.arm = self.detector.run_window(samples, window.channel, notch_enable, self.config["detector"],
                                                  end_cycle=end)
        if window.arm is not None and window.arm["arm"] and index == window.arm["arm_offset_samples"]:
            self.notch.arm(window.channel, window.arm["peak_valid"], window.arm["peak_bin"], self.config["notch"],
                           window.arm["peak_fraction"])

        notch_output = self.notch.push(*output, sync_found=self.demod.sync_seen(index))
        window.notch_out.append(notch_output)
        for kind, data in self.demod.push(*notch_output):
            window.symbols.append((kind, data))
            window.symbol_strobes.append(strobe)
            if len(window.symbols) == HEADER_SYMBOLS:
                self.demod.payload_mod(mod_value)

    def close(self, window, strobe):
        if window.arm is None:
            window.flags |= ARM_MISSED
        elif not window.arm["arm"]:
            window.flags |= ARM_MISSED
        # place the window end against the last strobe before it, so that a cut update is followed
        cut = window.end_cycle - (strobe - FRONT_END_CYCLES)
        self.notch.end_window(cut if cut < FRONT_END_CYCLES else None)
        self.demod.end_window()
        window.notch_status = self.notch.status() & 0x7FFF
        window.coefficients = self.notch.coefficients()
        window.payload_words = self.demod.payload_words()
        window.payload_bits = self.demod.payload_bits()
        window.payload_more = self.demod.flags["payload_more"]
        if window.payload_more:
            window.flags |= PAYLOAD_MORE
        if window.ctrl & CTRL_CAPTURE_ENABLE:
            tap = (window.ctrl >> 4) & 3
            if tap == 0:
                source = [pack_pair(i, q) for i, q in window.adc_taken]
            elif tap == 1:
                source = [pack_pair(i, q) for i, q in window.fe_out]
            else:
                source = [pack_pair(i, q) for i, q in window.notch_out]
            window.capture = source[:CAPTURE_WORDS]
        self.flags |= window.flags
        self.windows.append(window)

    def peaks_register(self, window):
        """PEAKS as the host reads it after the window's arming."""
        arm = window.arm
        valid = arm["peak_valid"] if arm is not None else [0, 0, 0]
        bins = arm["peak_bin"] if arm is not None else [0, 0, 0]
        fractions = arm["peak_fraction"] if arm is not None else [0, 0, 0]
        value = sum(int(bit) << index for index, bit in enumerate(valid))
        for index, bin_index in enumerate(bins):
            value |= (int(bin_index) & 0x1F) << (4 + 5 * index)
        for index, fraction in enumerate(fractions):
            value |= (int(fraction) & 0xF) << (20 + 4 * index)
        return value
