#!/usr/bin/env python3
# Notch setting study on held-out style packets

import argparse
import copy
import math
import multiprocessing
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import demod as demod_model  # noqa: E402
import front_end as front_end_model  # noqa: E402
import gen_cases  # noqa: E402
import gen_heldout  # noqa: E402
import notch as notch_model  # noqa: E402
import radio  # noqa: E402
import rxbb  # noqa: E402

# Tuning draw: same rules as the held-out draw, other seeds and so another channel order
TUNING_DRAW_SEEDS = (5001, 5002)
TUNING_NOISE_SEED = 5100
TUNING_PACKET_SEED = 5200

SAMPLE_RATE_HZ = 8_000_000
DECIMATION = 3
FRONT_END_DELAY_ADC = (len(front_end_model.TAPS) - 1) / 2
ACCESS_CODE_SYMBOLS = 72
SYMBOL_SAMPLES = 8
SMOOTH_SAMPLES = 64

# A setting replaces the reset value only when it decodes this many more tuning packets
CHOICE_MARGIN = 5

# NOTCH_CONFIG field positions
FIELD_SHIFTS = dict(pole_shift=0, mu_shift=4, normalize=8, restore=9, acquisition_shift=10, acquisition_length=14,
                    payload_pole_step=18, payload_step=20)


def config_word(**fields):
    word = notch_model.CONFIG_RESET
    for name, value in fields.items():
        shift = FIELD_SHIFTS[name]
        width = 1 if name in ("normalize", "restore") else 2 if name.startswith("payload") else 4
        word = (word & ~(((1 << width) - 1) << shift)) | (value << shift)
    return word


def candidate_configs():
    words = [notch_model.CONFIG_RESET]

    # wider notches that hold an unconverged tone lower, narrowed in the payload
    for pole_shift, mu_shift in ((4, 12), (5, 12), (6, 12), (5, 11), (6, 11)):
        words.append(config_word(pole_shift=pole_shift, mu_shift=mu_shift, payload_pole_step=3))

    # tracking step against acquisition: reset burst, a short fast burst before the packet, or none
    for pole_shift in (6, 7):
        for mu_shift in (11, 12, 13):
            for acquisition_shift, acquisition_length in ((10, 8), (6, 2), (7, 2), (10, 0)):
                word = config_word(pole_shift=pole_shift, mu_shift=mu_shift, acquisition_shift=acquisition_shift,
                                   acquisition_length=acquisition_length)
                if word not in words:
                    words.append(word)
    return words


def choose(words, decoded, wrong):
    """Most tuning packets decoded, then fewest wrong symbols; the reset value stays unless beaten by CHOICE_MARGIN."""
    best = max(words, key=lambda word: (decoded[word], -wrong[word]))
    if decoded[best] < decoded[notch_model.CONFIG_RESET] + CHOICE_MARGIN:
        return notch_model.CONFIG_RESET
    return best


class RecordingNotchBank(notch_model.NotchBank):
    """Notch bank model that keeps each sample's coefficients, arming and pole."""

    def __init__(self, multipliers=1, tones=None):
        super().__init__(multipliers)
        self.trace = []
        self.tones = tones

    def arm(self, channel, peak_valid, peak_bin, config, peak_fraction=(0, 0, 0)):
        super().arm(channel, peak_valid, peak_bin, config, peak_fraction)
        if self.tones is None:
            return

        # start each section on the drawn frequency of the tone nearest its peak, as a bound for a finer start
        for section in range(notch_model.SECTIONS):
            if peak_valid[section] and self.tones:
                tone = min(self.tones, key=lambda value: abs(value - peak_bin[section]))
                angle = 2 * math.pi * (tone - 16) / notch_model.POINTS
                self.accumulator[section] = (round(math.cos(angle) * (1 << 24)), round(math.sin(angle) * (1 << 24)))

    def push(self, fe_i, fe_q, sync_found=False):
        self.trace.append((self.coefficients(), list(self.armed), self.config.pole(bool(sync_found))))
        return super().push(fe_i, fe_q, sync_found)


class FrontEndReceiver(rxbb.Receiver):
    """Top model cut after the front end, for one component of the ADC stream."""

    def sample(self, window, output, mod_value, strobe):
        window.fe_out.append(output)

    def close(self, window, strobe):
        self.windows.append(window)


def component_stream(segments, seed, keep):
    """ADC stream with only the packet, the tones or the noise of each segment."""
    parts = []
    for segment in segments:
        part = copy.copy(segment)
        if keep != "packet":
            part.amplitude = 0.0
        if keep != "tones":
            part.tones = []
        if keep != "noise":
            part.noise_rms = 0.0
        parts.append(part)

    # the noise draws depend only on which segments have noise, so the noise component matches the full stream
    return radio.adc_stream(parts, seed=seed)


def front_end_samples(case, adc_i, adc_q):
    receiver = FrontEndReceiver(adc_i, adc_q)
    windows = receiver.run(case.events, gen_cases.FIRST_TAKEN_SAMPLE, len(adc_i))
    return np.array([complex(i, q) for i, q in windows[0].fe_out])


def shadow_bank(trace, inputs):
    """Run the recorded coefficient track over several inputs at once, in floating point."""
    count = len(trace)
    inputs = np.asarray(inputs)[:, :count]
    outputs = np.empty_like(inputs)
    v = np.zeros((notch_model.SECTIONS, inputs.shape[0]), complex)
    for index in range(count):
        coefficients, armed, pole = trace[index]
        x = inputs[:, index]
        rho = 1.0 - 2.0 ** -pole
        for section in range(notch_model.SECTIONS):
            if not armed[section]:
                v[section] = 0
                continue
            a = complex(*coefficients[section]) / notch_model.COEFFICIENT_ONE
            y = x - a * v[section]
            v[section] = x - rho * y
            x = y
        outputs[:, index] = x
    return outputs


def replay_demod(samples, sync_word, payload_mod):
    """Run a fresh demodulator over notch outputs, as the top model feeds it."""
    demod = demod_model.Demod()
    demod.start_window(demod_model.CONFIG_RESET, sync_word)
    symbols = []
    for value in samples:
        i = int(np.clip(round(value.real), -32767, 32767))
        q = int(np.clip(round(value.imag), -32767, 32767))
        for symbol in demod.push(i, q):
            symbols.append(symbol)
            if len(symbols) == rxbb.HEADER_SYMBOLS:
                demod.payload_mod(payload_mod)
    return symbols, demod.lock_index


def wrong_symbols(packet, symbols):
    sent = [gen_cases.symbol_code(kind, bits) for kind, bits in packet.expected_symbols()]
    decoded = [gen_cases.rxbb_symbol(kind, data) for kind, data in symbols]
    wrong = [index for index, code in enumerate(sent) if index >= len(decoded) or decoded[index] != code]
    return wrong, len(sent)


def smooth_power(values):
    power = np.abs(values) ** 2
    kernel = np.ones(SMOOTH_SAMPLES) / SMOOTH_SAMPLES
    return np.convolve(power, kernel, mode="same")


def decibels(value):
    return 10 * math.log10(max(value, 1e-12))


def notch_bin(coefficient):
    return 16 + math.atan2(coefficient[1], coefficient[0]) * notch_model.POINTS / (2 * math.pi)


def run_packet(entry, notch_config, true_start=False):
    """Run the top model on one drawn packet and return its wrong symbols."""
    case, info, packet, _ = gen_heldout.stage(entry, notch_config=notch_config)
    adc_i, adc_q = radio.adc_stream(case.segments, seed=case.seed)
    receiver = rxbb.Receiver(adc_i, adc_q)
    receiver.notch = RecordingNotchBank(1, entry["tone_bins"] if true_start else None)
    window = receiver.run(case.events, gen_cases.FIRST_TAKEN_SAMPLE, len(adc_i))[info["window"]]
    wrong, sent = wrong_symbols(packet, window.symbols)
    return dict(case=case, info=info, packet=packet, adc=(adc_i, adc_q), receiver=receiver, window=window,
                wrong=wrong, sent=sent)


def measure(arguments):
    """Direct measurements on one packet."""
    entry, notch_config = arguments
    run = run_packet(entry, notch_config)
    case, info, packet, window = run["case"], run["info"], run["packet"], run["window"]
    trace = run["receiver"].notch.trace
    arm = window.arm
    result = dict(name=entry["name"], type=entry["packet_type"], interferers=entry["interferers"],
                  snr_db=entry["snr_db"], sent=run["sent"], wrong=len(run["wrong"]))

    # place the packet on the window's sample grid
    first_adc = (window.first_strobe - rxbb.STROBE_CYCLE) // 6 - 1
    packet_sample = int(round((info["packet_at"] + FRONT_END_DELAY_ADC - first_adc) / DECIMATION))
    sync_end = packet_sample + ACCESS_CODE_SYMBOLS * SYMBOL_SAMPLES
    payload_start = sync_end + (rxbb.HEADER_SYMBOLS - 4) * SYMBOL_SAMPLES
    packet_end = min(len(trace), packet_sample + (packet.length - packet.start) // radio.OVERSAMPLE * SYMBOL_SAMPLES)
    arm_sample = arm["arm_offset_samples"] if arm is not None and arm["arm"] else None
    result.update(packet_sample=packet_sample, sync_end=sync_end, arm_sample=arm_sample)

    # detector peaks against the true tones
    tones = list(entry["tone_bins"])
    peaks = [arm["peak_bin"][index] for index in range(3) if arm is not None and arm["peak_valid"][index]]
    result["tones"] = tones
    result["peaks"] = peaks
    result["missed_tones"] = [tone for tone in tones if not any(abs(tone - peak) <= 1.0 for peak in peaks)]
    result["false_peaks"] = [peak for peak in peaks if not any(abs(tone - peak) <= 1.0 for tone in tones)]

    # split the front-end output into packet, tones and noise
    components = {}
    for keep in ("packet", "tones", "noise"):
        adc_i, adc_q = component_stream(case.segments, case.seed, keep)
        components[keep] = front_end_samples(case, adc_i, adc_q)
    count = len(trace)
    actual_in = np.array([complex(i, q) for i, q in window.fe_out[:count]])
    actual_out = np.array([complex(i, q) for i, q in window.notch_out[:count]])
    packet_power = np.mean(np.abs(components["packet"][packet_sample:packet_end]) ** 2)
    split_error = np.mean(np.abs(actual_in - sum(components[keep][:count] for keep in components)) ** 2)
    result["split_error_db"] = decibels(split_error / packet_power)

    # run the recorded coefficient track over each component and over a unit tone at each frequency
    time = np.arange(count)
    units = [np.exp(2j * np.pi * gen_cases.bin_offset_hz(tone) * time / SAMPLE_RATE_HZ) for tone in tones]
    names = ["packet", "tones", "noise"]
    shadow = shadow_bank(trace, [components[name][:count] for name in names] + units)
    filtered = dict(zip(names, shadow[:3]))
    shadow_error = np.mean(np.abs(actual_out - shadow[0] - shadow[1] - shadow[2]) ** 2)
    result["shadow_error_db"] = decibels(shadow_error / packet_power)

    # residual tone and packet damage against the packet's power, over time
    residual = smooth_power(filtered["tones"]) / packet_power
    damage = smooth_power(filtered["packet"] - components["packet"][:count]) / packet_power
    noise = np.mean(np.abs(filtered["noise"][packet_sample:packet_end]) ** 2) / packet_power
    marks = dict(arm=arm_sample, packet=packet_sample, sync_end=sync_end, payload=payload_start,
                 end=packet_end - 1)
    result["residual_db"] = {mark: decibels(residual[min(sample, count - 1)]) for mark, sample in marks.items()
                             if sample is not None}
    result["residual_payload_db"] = decibels(np.mean(residual[payload_start:packet_end]))
    result["damage_access_db"] = decibels(np.mean(damage[packet_sample:sync_end]))
    result["damage_payload_db"] = decibels(np.mean(damage[payload_start:packet_end]))
    result["noise_db"] = decibels(noise)
    tone_power = np.mean(np.abs(components["tones"][packet_sample:packet_end]) ** 2) / packet_power
    result["tone_db"] = decibels(tone_power)

    # each tone's suppression by the bank, and the nearest section's distance from it
    result["suppression"] = []
    result["offset_khz"] = []
    result["converged"] = []
    for tone, unit_out in zip(tones, shadow[3:]):
        gain = smooth_power(unit_out)
        result["suppression"].append({mark: -decibels(gain[min(sample, count - 1)])
                                      for mark, sample in marks.items() if sample is not None})
        offsets = {}
        for mark, sample in marks.items():
            if sample is None:
                continue
            coefficients, armed, _ = trace[min(sample, count - 1)]
            distances = [(notch_bin(coefficients[section]) - tone) * gen_cases.BIN_HZ / 1e3
                         for section in range(3) if armed[section]]
            offsets[mark] = min(distances, key=abs) if distances else None
        result["offset_khz"].append(offsets)

        # first sample after arming from which the bank holds the tone 20 dB down to the packet's end
        converged = None
        if arm_sample is not None:
            below = gain[arm_sample:packet_end] < 0.01
            if below.any() and below[-1]:
                last_above = np.nonzero(~below)[0]
                converged = arm_sample + (last_above[-1] + 1 if len(last_above) else 0)
        result["converged"].append(converged)

    # demodulator on the actual output, then with the residual tones or the packet damage taken out
    sync_word, payload_mod = packet.sync_word, packet.payload_mod
    inputs = dict(
        actual=actual_out,
        without_residual=filtered["packet"] + filtered["noise"],
        undamaged_packet=components["packet"][:count] + filtered["tones"] + filtered["noise"],
        neither=components["packet"][:count] + filtered["noise"],
    )
    result["replay"] = {}
    for name, samples in inputs.items():
        symbols, lock = replay_demod(samples, sync_word, payload_mod)
        wrong, _ = wrong_symbols(packet, symbols)
        result["replay"][name] = dict(wrong=len(wrong), first=wrong[0] if wrong else None, lock=lock,
                                      delivered=len(symbols))
    result["lock"] = run["receiver"].demod.lock_index
    result["first_wrong"] = run["wrong"][0] if run["wrong"] else None
    result["cause"] = classify(result)
    return result


def classify(result):
    if result["wrong"] == 0:
        return "decodes"
    replay = result["replay"]
    without_residual = replay["without_residual"]["wrong"] == 0
    undamaged = replay["undamaged_packet"]["wrong"] == 0
    neither = replay["neither"]["wrong"] == 0
    if result["missed_tones"]:
        return "tone missed by the detector"
    if without_residual and not undamaged:
        return "residual tone"
    if undamaged and not without_residual:
        return "packet damage"
    if undamaged and without_residual:
        return "residual tone or packet damage"
    if neither:
        return "residual tone and packet damage"
    return "noise"


def region(symbol):
    if symbol is None:
        return "-"
    if symbol < 4:
        return f"{symbol} trailer"
    if symbol < rxbb.HEADER_SYMBOLS:
        return f"{symbol} header"
    return f"{symbol} payload"


def report(result):
    lines = [f"{result['name']} {result['type']:5} {result['interferers']} tones {result['snr_db']:.1f} dB: "
             f"{result['wrong']} of {result['sent']} wrong, first {region(result['first_wrong'])}, "
             f"lock {result['lock']} (access code ends {result['sync_end']}), cause: {result['cause']}"]
    lines.append(f"  detector: tones {' '.join(f'{tone:.2f}' for tone in result['tones']) or '-'}, "
                 f"peaks {' '.join(str(peak) for peak in result['peaks']) or '-'}, armed at {result['arm_sample']}, "
                 f"packet at {result['packet_sample']}")
    for tone, offsets, suppression, converged in zip(result["tones"], result["offset_khz"], result["suppression"],
                                                     result["converged"]):
        track = " ".join(f"{mark} {value:+.1f}" for mark, value in offsets.items() if value is not None)
        depth = " ".join(f"{mark} {value:.0f}" for mark, value in suppression.items())
        lines.append(f"  tone {tone:.2f}: notch off tone (kHz) {track}; suppression (dB) {depth}; "
                     f"20 dB from {converged}")
    residual = " ".join(f"{mark} {value:+.0f}" for mark, value in result["residual_db"].items())
    lines.append(f"  residual tone re packet (dB): {residual}, payload mean {result['residual_payload_db']:+.0f}; "
                 f"tones {result['tone_db']:+.1f}; damage access code {result['damage_access_db']:+.0f}, "
                 f"payload {result['damage_payload_db']:+.0f}; noise {result['noise_db']:+.1f}")
    replay = " ".join(f"{name} {value['wrong']}" for name, value in result["replay"].items())
    lines.append(f"  replay wrong symbols: {replay}; split error {result['split_error_db']:+.0f} dB, "
                 f"track error {result['shadow_error_db']:+.0f} dB")
    return "\n".join(lines)


def causes(arguments):
    plan = tuning_plan() if arguments.tuning else gen_heldout.draw_plan()
    if arguments.packets:
        plan = [entry for entry in plan if entry["index"] + 48 * entry["name"].startswith("tuning1")
                in arguments.packets]
    word = notch_model.CONFIG_RESET if arguments.config is None else int(arguments.config, 0)
    label = "tuning" if arguments.tuning else "held-out"
    print(f"tune_notch: measuring {len(plan)} {label} packets at NOTCH_CONFIG {word:#010x}", flush=True)
    config = None if arguments.config is None else word
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = []
        for result in pool.imap(measure, [(entry, config) for entry in plan]):
            print(report(result), flush=True)
            results.append(result)

    # the top model's own run must agree with the manifest, and the replay with the run
    for result in results:
        if result["replay"]["actual"]["wrong"] != result["wrong"]:
            raise SystemExit(f"tune_notch: {result['name']}: the demodulator replay does not repeat the run")
    # tone tracking over every packet
    tracks = [(offsets, suppression) for result in results
              for offsets, suppression in zip(result["offset_khz"], result["suppression"])]
    if tracks:
        for mark in ("arm", "sync_end", "payload"):
            offsets = sorted(abs(offset[mark]) for offset, _ in tracks if offset.get(mark) is not None)
            deep = sum(1 for _, suppression in tracks if suppression.get(mark, 0) >= 20)
            print(f"tune_notch: tones at {mark}: median notch distance {offsets[len(offsets) // 2]:.1f} kHz, "
                  f"{deep} of {len(tracks)} held 20 dB down")
        missed = sum(len(result["missed_tones"]) for result in results)
        false = sum(len(result["false_peaks"]) for result in results)
        print(f"tune_notch: detector: {missed} tones without a peak within one bin, {false} peaks without a tone")

    # where the demodulator first goes wrong, and the cause of each miss
    failing = [result for result in results if result["wrong"]]
    no_sync = sum(1 for result in failing if result["lock"] is None)
    places = {}
    for result in failing:
        if result["lock"] is not None:
            place = region(result["first_wrong"]).split()[1]
            places[place] = places.get(place, 0) + 1
    print(f"tune_notch: {len(failing)} misses: {no_sync} without sync, first wrong symbol in "
          + ", ".join(f"{place} {count}" for place, count in sorted(places.items())))
    causes_found = {}
    for result in results:
        causes_found.setdefault(result["cause"], []).append(result["name"][-2:])
    for name, packets in sorted(causes_found.items()):
        print(f"tune_notch: {name}: {len(packets)} ({' '.join(packets)})")


def score(arguments):
    entry, notch_config, true_start = arguments
    run = run_packet(entry, notch_config, true_start)
    return entry["name"], notch_config, len(run["wrong"])


def evaluate(plan, words, jobs, label, true_start=False):
    jobs_list = [(entry, word, true_start) for word in words for entry in plan]
    decoded = {word: 0 for word in words}
    wrong = {word: 0 for word in words}
    packets = {}
    with multiprocessing.Pool(jobs) as pool:
        for done, (name, word, count) in enumerate(pool.imap_unordered(score, jobs_list, chunksize=4), 1):
            decoded[word] += count == 0
            wrong[word] += count
            packets[name, word] = count
            if done % len(plan) == 0:
                print(f"tune_notch: {label}: {done} of {len(jobs_list)} runs", flush=True)
    return decoded, wrong, packets


def tuning_plan():
    plan = []
    for draw, seed in enumerate(TUNING_DRAW_SEEDS):
        base = 100 * draw
        plan += gen_heldout.draw_plan(seed, TUNING_NOISE_SEED + base, TUNING_PACKET_SEED + base, f"tuning{draw}")
    return plan


def tune(arguments):
    plan = tuning_plan()
    words = candidate_configs() if not arguments.configs else [int(word, 0) for word in arguments.configs]
    print(f"tune_notch: {len(words)} settings on {len(plan)} tuning packets", flush=True)
    decoded, wrong, packets = evaluate(plan, words, arguments.jobs, "tuning set")
    for word in words:
        print(f"tune_notch: {word:#010x} decodes {decoded[word]} of {len(plan)}, {wrong[word]} wrong symbols")

    best = choose(words, decoded, wrong)
    for word in dict.fromkeys((notch_model.CONFIG_RESET, best)):
        groups = []
        for interferers in range(4):
            group = [entry for entry in plan if entry["interferers"] == interferers]
            groups.append(f"{sum(1 for entry in group if packets[entry['name'], word] == 0)} of {len(group)}")
        print(f"tune_notch: {word:#010x} by interferer count 0 to 3: {', '.join(groups)}")
    print(f"tune_notch: chosen {best:#010x}: {decoded[best]} of {len(plan)} decoded, {wrong[best]} wrong symbols, "
          f"against {decoded[notch_model.CONFIG_RESET]} at reset")


def true_start(arguments):
    plan = tuning_plan()
    words = [int(word, 0) for word in arguments.configs] or [notch_model.CONFIG_RESET]
    print(f"tune_notch: {len(plan)} tuning packets with every section started on its tone", flush=True)
    decoded, wrong, packets = evaluate(plan, words, arguments.jobs, "tuning set, true start", True)
    for word in words:
        print(f"tune_notch: {word:#010x} with a true start decodes {decoded[word]} of {len(plan)}, "
              f"{wrong[word]} wrong symbols")


def heldout(arguments):
    plan = gen_heldout.draw_plan()
    word = int(arguments.config, 0)
    print(f"tune_notch: NOTCH_CONFIG {word:#010x} on the {len(plan)} held-out packets", flush=True)
    decoded, wrong, packets = evaluate(plan, [word], arguments.jobs, "held-out set")
    for entry in plan:
        print(f"tune_notch: {entry['name']} {entry['packet_type']:5} {entry['interferers']} tones: "
              f"{packets[entry['name'], word]} wrong symbols")
    for interferers in range(4):
        group = [entry for entry in plan if entry["interferers"] == interferers]
        count = sum(1 for entry in group if packets[entry["name"], word] == 0)
        print(f"tune_notch: {interferers} interferers: {count} of {len(group)} decoded")
    print(f"tune_notch: {word:#010x} decodes {decoded[word]} of {len(plan)} held-out packets, "
          f"{wrong[word]} wrong symbols")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("causes")
    command.add_argument("packets", nargs="*", type=int)
    command.add_argument("--config", help="NOTCH_CONFIG written before the window instead of the reset value")
    command.add_argument("--tuning", action="store_true", help="measure the tuning packets")
    command = commands.add_parser("tune")
    command.add_argument("configs", nargs="*", help="NOTCH_CONFIG words to try instead of the candidate list")
    command = commands.add_parser("true-start")
    command.add_argument("configs", nargs="*")
    command = commands.add_parser("heldout")
    command.add_argument("config")
    arguments = parser.parse_args()
    commands = {"causes": causes, "tune": tune, "true-start": true_start, "heldout": heldout}
    commands[arguments.command](arguments)


if __name__ == "__main__":
    main()
