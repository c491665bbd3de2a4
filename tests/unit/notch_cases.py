"""Notch bank unit cases: stimulus and expected results from the model."""

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import notch  # noqa: E402

NO_END = 31
NO_CORRUPT = 0xFF
CONFIG = notch.CONFIG_RESET
CONFIG_FAST = 0x0000_0345
CONFIG_FAST_NO_NORMALIZE = 0x0000_0245
PAYLOAD_STEP_LIMIT = 0x003F_2BEE
TUNED = 0x0028_2BB7
COARSE_START = 1 << 22


def tones(length, start, components, noise, rng):
    """Complex samples with tones at fractional bins plus Gaussian noise."""
    index = np.arange(start, start + length)
    signal = np.zeros(length, dtype=complex)
    for position, amplitude, phase in components:
        signal += amplitude * np.exp(1j * (2 * np.pi * (position - 16) / notch.POINTS * index + phase))
    signal += rng.normal(0, noise, length) + 1j * rng.normal(0, noise, length)
    real = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    imaginary = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(real, imaginary))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.slots = []
        self.time = 0

    def reset(self):
        self.slots.append(dict(reset=1))

    def window(self, channel, components, noise, before_arm, after_arm, peaks, config=CONFIG,
               end_offset=None, corrupt=None, sync_after=None, fractions=None):
        """One window: start, samples before the arm strobe, arm, tracking, end."""
        samples = tones(before_arm + after_arm, self.time, components, noise, self.rng)
        self.time += len(samples)
        listed = peaks or []
        valid = [1 if index < len(listed) else 0 for index in range(3)]
        bins = [listed[index] if index < len(listed) else 0 for index in range(3)]
        fractions = list(fractions or []) + [0] * (3 - len(fractions or []))
        for index, sample in enumerate(samples):
            slot = dict(sample=sample, channel=channel, config=config)

            # hold the peaks through the window, as the detector holds them from well before arming
            if peaks is not None:
                slot.update(peak_valid=valid, peak_bin=bins, peak_fraction=fractions)
            if sync_after is not None and index >= before_arm + sync_after:
                slot["sync"] = 1
            if index == 0:
                slot["start"] = 1
                slot["corrupt"] = corrupt
            if index == before_arm and peaks is not None:
                slot["arm"] = 1
            if index == len(samples) - 1:
                slot["end"] = notch.SAMPLE_CYCLES - 2 if end_offset is None else end_offset
            self.slots.append(slot)
        for sample in tones(4, self.time, components, noise, self.rng):
            self.slots.append(dict(sample=sample, channel=channel, config=config))
        self.time += 4


def expected(case, multipliers):
    bank = notch.NotchBank(multipliers)
    lines = []
    events = []
    corrupt = NO_CORRUPT
    tracking = False
    for slot in case.slots:
        if slot.get("reset"):
            bank.reset()
            bank.memory = dict(bank.memory)
            lines.append(("1 0 0 0 0 0 0 ff 0 0 0 0 0", "0 0 0 0 0 0 0 0 0 0"))
            tracking = False
            continue
        if slot.get("start"):
            corrupt = NO_CORRUPT if slot.get("corrupt") is None else slot["corrupt"]
            tracking = False
        if slot.get("arm"):
            saved = dict(bank.memory)
            if corrupt != NO_CORRUPT:
                bank.memory = {address: word ^ (1 << corrupt) for address, word in saved.items()}
            bank.arm(slot["channel"], slot["peak_valid"], slot["peak_bin"], slot["config"], slot["peak_fraction"])
            bank.memory = saved
            tracking = True
            events.append(("arm", list(bank.source), list(bank.check_failed)))
        output = bank.push(*slot["sample"], sync_found=bool(slot.get("sync", 0)))
        busy = bank.busy
        end = slot.get("end", NO_END)
        if end != NO_END:
            revised = bank.end_window(end)
            if revised is not None:
                output = revised
                busy = bank.busy
            events.append(("end", bank.coefficients()))
        stimulus = "0 {} {} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {:x} {} {:x}".format(
            slot.get("start", 0), slot.get("arm", 0),
            sum(v << index for index, v in enumerate(slot.get("peak_valid", [0, 0, 0]))),
            sum(b << (5 * index) for index, b in enumerate(slot.get("peak_bin", [0, 0, 0]))),
            slot["config"], end, corrupt if slot.get("start") else NO_CORRUPT, slot["channel"],
            slot["sample"][0] & 0xFFFF, slot["sample"][1] & 0xFFFF, slot.get("sync", 0),
            sum((f & 0xF) << (4 * index) for index, f in enumerate(slot.get("peak_fraction", [0, 0, 0]))))
        coefficients = ["{:08x}".format(((re & 0xFFFF) << 16) | (im & 0xFFFF)) for re, im in bank.coefficients()]
        armed = sum(int(a) << index for index, a in enumerate(bank.armed))
        mask = 0x7FFF if tracking else 0x01FF
        result = "1 {:x} {:x} {} {:x} {:x} {:x} {:x}".format(
            output[0] & 0xFFFF, output[1] & 0xFFFF, " ".join(coefficients), armed, bank.status() & mask, mask, busy)
        lines.append((stimulus, result))
    return lines, events


def magnitude(coefficient):
    return abs(complex(*coefficient)) / notch.COEFFICIENT_ONE


def bin_position(coefficient):
    return 16 + math.atan2(coefficient[1], coefficient[0]) * notch.POINTS / (2 * math.pi)


def build_cases():
    cases = []

    case = Case("pass_through", 1)
    case.window(12, [(7.0, 9000, 0.0)], 400, 30, 30, None)
    case.window(12, [(7.0, 9000, 0.0)], 400, 10, 40, [])
    cases.append(case)

    case = Case("one_tone", 2)
    case.window(20, [(9.4, 12000, 0.3)], 300, 20, 500, [9])
    cases.append(case)

    case = Case("two_tones", 3)
    case.window(21, [(8.2, 6000, 0.0), (10.7, 6000, 1.0)], 300, 20, 600, [8, 11])
    cases.append(case)

    case = Case("three_tones", 4)
    case.window(22, [(4.3, 8000, 0.0), (20.0, 3000, 1.0), (11.6, 5000, 2.0)], 300, 20, 600, [4, 20, 12])
    cases.append(case)

    case = Case("moved_interferer", 5)
    case.window(10, [(4.3, 10000, 0.0), (20.2, 5000, 1.0)], 300, 10, 400, [4, 20])
    case.window(10, [(20.2, 5000, 1.0)], 300, 10, 300, [20])
    case.window(10, [(9.8, 7000, 0.5)], 300, 10, 300, [10])
    case.window(10, [(20.4, 5000, 0.5), (31.2, 4000, 0.1)], 300, 10, 300, [21, 31])
    case.window(11, [(9.8, 7000, 0.5)], 300, 10, 100, [10])
    case.window(10, [(22.3, 6000, 0.2)], 300, 10, 200, [22])
    case.window(10, [(23.0, 6000, 0.4)], 300, 10, 200, [23])
    case.window(10, [(21.0, 6000, 0.6)], 300, 10, 100, [21])
    cases.append(case)

    case = Case("noise_only", 6)
    case.window(30, [], 6000, 10, 2000, [8], config=CONFIG_FAST)
    case.window(31, [], 6000, 10, 2000, [8], config=CONFIG_FAST_NO_NORMALIZE)
    cases.append(case)

    case = Case("restore_and_reset", 7)
    case.window(40, [(25.3, 8000, 0.0)], 300, 10, 300, [25])
    case.window(40, [(25.3, 8000, 0.0)], 300, 10, 100, [25])
    case.window(40, [(25.3, 8000, 0.0)], 300, 10, 50, [25], corrupt=40)
    case.reset()
    case.window(40, [(25.3, 8000, 0.0)], 300, 10, 100, [25])
    case.window(40, [(25.3, 8000, 0.0)], 300, 10, 20, None)
    case.window(40, [(25.3, 8000, 0.0)], 300, 1, 0, None)
    case.window(40, [(25.3, 8000, 0.0)], 300, 10, 40, [25])
    cases.append(case)

    case = Case("payload_mode", 9)
    case.window(60, [(6.3, 9000, 0.4)], 300, 10, 400, [6], sync_after=200)
    case.window(60, [(6.3, 9000, 0.4)], 300, 10, 300, [6], config=PAYLOAD_STEP_LIMIT, sync_after=150)
    case.window(60, [(6.3, 9000, 0.4)], 300, 10, 60, [6], end_offset=9, sync_after=20)
    case.window(60, [(6.3, 9000, 0.4)], 300, 10, 60, [6], end_offset=11, sync_after=20)
    cases.append(case)

    case = Case("end_while_tracking", 8)
    for offset in (0, 3, 4, 5, 7, 9, 10, 11, 12, 13, 14, 16):
        case.window(50, [(14.6, 9000, 0.2), (17.3, 4000, 0.7)], 300, 5, 60, [15, 17], end_offset=offset)
        case.window(50, [(14.6, 9000, 0.2), (17.3, 4000, 0.7)], 300, 5, 3, [15, 17])
    cases.append(case)

    # fresh sections start between bins, each of the three on its own code; coarse_start puts them on their bin
    # centres; a revisit restores its stored words and leaves the fractions unused
    case = Case("fine_start", 10)
    tones_three = [(9.375, 9000, 0.0), (14.5, 6000, 1.0), (26.5625, 5000, 2.0)]
    case.window(23, tones_three, 300, 10, 200, [9, 14, 27], config=TUNED, fractions=[6, 8, -7])
    case.window(24, tones_three, 300, 10, 200, [9, 14, 27], config=TUNED | COARSE_START, fractions=[6, 8, -7])
    case.window(23, tones_three, 300, 10, 100, [9, 14, 27], config=TUNED, fractions=[-3, 8, 5])
    case.window(25, [(3.9375, 8000, 0.5)], 300, 10, 100, [4, 20, 30], config=TUNED, fractions=[-1, 7, 1])
    cases.append(case)
    return cases


def check_claims(case, lines, events):
    """Print the model's figures for the case and list any that miss the design intent."""
    failures = []
    arms = [event for event in events if event[0] == "arm"]
    ends = [event[1] for event in events if event[0] == "end"]
    if case.name == "pass_through":
        for stimulus, result in lines:
            if stimulus.split()[9:11] != result.split()[1:3]:
                failures.append("output differs from input while no section is armed")
                break
    if case.name in ("one_tone", "two_tones", "three_tones"):
        positions = [round(bin_position(c), 2) for c in ends[0] if c != (0, 0)]
        print(f"  {case.name}: notch positions {positions} bins")
    if case.name == "moved_interferer":
        sources = [arm[1][:2] for arm in arms]
        print(f"  moved_interferer: sources per window {sources}")
        if sources != [[0, 0], [2, 0], [0, 0], [2, 0], [0, 0], [0, 0], [1, 0], [0, 0]]:
            failures.append(f"restore decisions {sources}")
    if case.name == "noise_only":
        kept, shrunk = magnitude(ends[0][0]), magnitude(ends[1][0])
        print(f"  noise_only: |a| {kept:.4f} with normalization, {shrunk:.4f} without")
        if kept < 0.99 or shrunk > 0.8:
            failures.append("normalization figures")
    if case.name == "payload_mode":
        plain = Case(case.name, 0)
        plain.slots = [{key: value for key, value in slot.items() if key != "sync"} for slot in case.slots]
        plain_lines, _ = expected(plain, 1)
        differ = sum(result != plain_result for (_, result), (_, plain_result) in zip(lines, plain_lines))
        print(f"  payload_mode: {differ} slots differ from the same windows without sync_found")
        if differ == 0:
            failures.append("sync_found changes nothing")
    if case.name == "fine_start":
        sources = [arm[1] for arm in arms]
        print(f"  fine_start: sources per window {sources}")
        if sources[:3] != [[0, 0, 0], [0, 0, 0], [1, 2, 3]]:
            failures.append(f"restore decisions {sources}")
    if case.name == "restore_and_reset":
        sources = [arm[1][0] for arm in arms]
        failed = [arm[2] for arm in arms]
        print(f"  restore_and_reset: section 0 source per window {sources}, check failures {failed}")
        if sources != [0, 1, 0, 0, 1] or failed[2] != [True, False, False]:
            failures.append(f"restore decisions {sources} {failed}")
    return failures


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    names = []
    status = 0
    for case in build_cases():
        for multipliers in (1, 2):
            lines, events = expected(case, multipliers)
            failures = check_claims(case, lines, events) if multipliers == 1 else []
            for failure in failures:
                print(f"MODEL CLAIM FAIL {case.name}: {failure}")
                status = 1
            with open(out / f"{case.name}_m{multipliers}.stim", "w") as stream:
                stream.write("\n".join(stimulus for stimulus, _ in lines) + "\n")
            with open(out / f"{case.name}_m{multipliers}.expect", "w") as stream:
                stream.write("\n".join(result for _, result in lines) + "\n")
        names.append(f"{case.name} {len(lines)}")
        print(f"case {case.name}: {len(lines)} slots")
    with open(out / "cases.txt", "w") as stream:
        stream.write("\n".join(names) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
