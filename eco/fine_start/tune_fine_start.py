#!/usr/bin/env python3
# Fraction estimator choice on the tuning draw

import argparse
import math
import multiprocessing
import statistics
import sys
from pathlib import Path

import numpy as np

# Revisit draw: the tuning draw's rules, other seeds, and a first visit without the tones
REVISIT_DRAW_SEED = 5003
REVISIT_NOISE_SEED = 5600
REVISIT_PACKET_SEED = 5700

COARSE_START = 1 << 22
DEEP_DB = 20.0

# Candidate estimators: quotient bits and the rule that turns the quotient into a fraction
CANDIDATES = {
    "coarse": None,
    "divide4": ("divide", 4),
    "table4": ("table", 4),
    "table5": ("table", 5),
    "table6": ("table", 6),
    "table5_zero": ("zero", 5),
    "own_levels5": ("own", 5),
    "true": None,
}


def load_model(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    global detector, gen_cases, gen_heldout, notch, radio, rxbb, tune_notch
    import detector
    import gen_cases
    import gen_heldout
    import notch
    import radio
    import rxbb
    import tune_notch
    global ORIGINAL
    ORIGINAL = dict(pick_peaks=detector.Detector.pick_peaks, quotient_bits=detector.QUOTIENT_BITS,
                    table=dict(detector.FRACTION_TABLE))


def divide_table(quotient_bits):
    """Fraction 8 r rounded, from the quotient alone: the parabola through the three levels."""
    steps = 1 << quotient_bits
    table = {}
    for quotient in range(steps):
        value = min(math.floor(detector.FRACTION_STEPS * quotient / (2 * steps) + 0.5), detector.FRACTION_MAX)
        table[0, quotient] = value
        table[1, quotient] = max(-value, detector.FRACTION_MIN)
    return table


def use_own_levels():
    """Estimate from the window's own levels instead of the history, to measure what the average costs."""
    pick = ORIGINAL["pick_peaks"]

    def pick_on_own_levels(self, history, threshold, floor, level):
        peaks, _, mean, count = pick(self, history, threshold, floor, level)
        padded = np.concatenate(([0], level, [0]))
        fractions = [detector.estimate_fraction(padded[b], padded[b + 1], padded[b + 2], b)
                     if padded[b + 1] > max(padded[b], padded[b + 2]) else 0 for b in peaks]
        return peaks, fractions, mean, count

    detector.Detector.pick_peaks = pick_on_own_levels


def use_estimator(name):
    """Point the detector model at one candidate estimator, from the model as loaded."""
    detector.Detector.pick_peaks = ORIGINAL["pick_peaks"]
    detector.QUOTIENT_BITS = ORIGINAL["quotient_bits"]
    detector.FRACTION_TABLE = dict(ORIGINAL["table"])
    candidate = CANDIDATES[name]
    if candidate is None:
        return
    rule, quotient_bits = candidate
    if rule == "own":
        use_own_levels()
    if rule == "divide":
        table = divide_table(quotient_bits)
    else:
        table = detector.fraction_table(quotient_bits)
        if rule == "zero":
            table[0, 0] = 0
            table[1, 0] = 0
    detector.QUOTIENT_BITS = quotient_bits
    detector.FRACTION_TABLE = table


def revisit_plan():
    plan = gen_heldout.draw_plan(REVISIT_DRAW_SEED, REVISIT_NOISE_SEED, REVISIT_PACKET_SEED, "revisit")
    return [entry for entry in plan if entry["interferers"] > 0]


def stage(entry, notch_config, revisit):
    """Script one drawn packet, after a first visit to its channel without the tones on a revisit."""
    if not revisit:
        case, info, packet, _ = gen_heldout.stage(entry, notch_config=notch_config)
        return case, info, packet
    body = np.random.default_rng(entry["packet_seed"]).integers(0, 256, entry["length"]).tolist()
    packet = radio.Packet(entry["packet_type"], body=body, lap=entry["lap"], uap=entry["uap"], clock=entry["clock"],
                          lt_addr=entry["lt_addr"], seed=entry["packet_seed"])
    case = gen_heldout.HeldoutCase(f"tuning/{entry['name']}", seed=entry["noise_seed"])
    case.write(gen_cases.SAMPLE_BUSY_MAX, 0)
    if notch_config is not None:
        case.events.append((case.cycle, "config.notch", notch_config))
    options = dict(noise_rms=entry["noise_rms"], amplitude=entry["amplitude"], carrier_offset_hz=entry["offset_hz"],
                   drift_hz_per_us=entry["drift"], mod_delay=entry["mod_delay"])
    gen_cases.busy_window(case, entry["channel"], packet, tones=[], tag=2 * entry["index"], **options)
    case.wait(200)
    tones = list(zip(entry["tone_bins"], entry["tone_levels"]))
    info = gen_cases.busy_window(case, entry["channel"], packet, tones=tones, tag=2 * entry["index"] + 1,
                                 **options)
    case.wait(200)
    case.finish()
    return case, info, packet


def run(arguments):
    """Run one packet with one estimator and measure its start, decode and tone depth."""
    entry, name, revisit = arguments
    use_estimator(name)
    notch_config = notch.CONFIG_RESET | COARSE_START if name == "coarse" else None
    case, info, packet = stage(entry, notch_config, revisit)
    adc_i, adc_q = radio.adc_stream(case.segments, seed=case.seed)
    receiver = rxbb.Receiver(adc_i, adc_q)
    receiver.notch = tune_notch.RecordingNotchBank(1, entry["tone_bins"] if name == "true" else None)
    windows = receiver.run(case.events, gen_cases.FIRST_TAKEN_SAMPLE, len(adc_i))
    window = windows[info["window"]]
    wrong, _ = tune_notch.wrong_symbols(packet, window.symbols)

    # peak estimates against the drawn tones within one bin
    arm = window.arm
    errors = []
    centre_errors = []
    for index in range(3):
        if arm is None or not arm["peak_valid"][index]:
            continue
        estimate = arm["peak_bin"][index] + arm["peak_fraction"][index] / detector.FRACTION_STEPS
        near = [tone for tone in entry["tone_bins"] if abs(tone - arm["peak_bin"][index]) <= 1.0]
        if near:
            tone = min(near, key=lambda value: abs(value - estimate))
            errors.append((estimate - tone) * gen_cases.BIN_HZ / 1e3)
            centre_errors.append((arm["peak_bin"][index] - tone) * gen_cases.BIN_HZ / 1e3)

    # depth of each drawn tone under the recorded coefficients at the end of the access code
    trace = receiver.notch.trace[sum(len(other.fe_out) for other in windows[:info["window"]]):]
    first_adc = (window.first_strobe - rxbb.STROBE_CYCLE) // 6 - 1
    packet_sample = int(round((info["packet_at"] + tune_notch.FRONT_END_DELAY_ADC - first_adc) /
                              tune_notch.DECIMATION))
    sync_end = min(packet_sample + tune_notch.ACCESS_CODE_SYMBOLS * tune_notch.SYMBOL_SAMPLES, len(trace) - 1)
    time = np.arange(len(trace))
    units = [np.exp(2j * np.pi * gen_cases.bin_offset_hz(tone) * time / tune_notch.SAMPLE_RATE_HZ)
             for tone in entry["tone_bins"]]
    deep = 0
    if units:
        for output in tune_notch.shadow_bank(trace, units):
            gain = tune_notch.smooth_power(output)
            deep += -tune_notch.decibels(gain[sync_end]) >= DEEP_DB
    return dict(name=entry["name"], estimator=name, revisit=revisit, interferers=entry["interferers"],
                wrong=len(wrong), errors=errors, centre_errors=centre_errors, deep=deep, tones=len(units), tone_bins=entry["tone_bins"],
                peaks=[(arm["peak_bin"][index], arm["peak_fraction"][index]) for index in range(3)
                       if arm is not None and arm["peak_valid"][index]])


def summary(label, results):
    decoded = sum(1 for result in results if result["wrong"] == 0)
    groups = []
    for interferers in range(4):
        group = [result for result in results if result["interferers"] == interferers]
        if group:
            groups.append(f"{sum(1 for result in group if result['wrong'] == 0)}/{len(group)}")
    deep = sum(result["deep"] for result in results)
    tones = sum(result["tones"] for result in results)
    errors = sorted(abs(error) for result in results for error in result["errors"])
    centre = sorted(abs(error) for result in results for error in result["centre_errors"])
    median = statistics.median(errors) if errors else float("nan")
    largest = errors[-1] if errors else float("nan")
    centre_median = statistics.median(centre) if centre else float("nan")
    centre_largest = centre[-1] if centre else float("nan")
    return (f"{label}: decoded {decoded}/{len(results)} (by interferers {' '.join(groups)}), "
            f"{deep}/{tones} tones {DEEP_DB:.0f} dB down at the access code end, "
            f"estimate error median {median:.2f} kHz largest {largest:.2f} kHz, bin centre median "
            f"{centre_median:.2f} largest {centre_largest:.2f} kHz, over {len(errors)} peaks within a bin of a tone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="model folder to run, for example model or build/fine_start/model")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--estimators", nargs="*", default=list(CANDIDATES))
    parser.add_argument("--limit", type=int, default=0, help="run only the first packets of each set")
    parser.add_argument("--verbose", action="store_true", help="print each run")
    arguments = parser.parse_args()
    load_model(arguments.model)

    first = tune_notch.tuning_plan()
    revisits = revisit_plan()
    if arguments.limit:
        first = first[:arguments.limit]
        revisits = revisits[:arguments.limit]
    jobs = [(entry, name, False) for name in arguments.estimators for entry in first]
    jobs += [(entry, name, True) for name in arguments.estimators for entry in revisits]
    print(f"tune_fine_start: {len(first)} first-visit and {len(revisits)} revisit packets, "
          f"{len(arguments.estimators)} estimators, {len(jobs)} runs on {arguments.jobs} processes", flush=True)

    results = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for done, result in enumerate(pool.imap_unordered(run, jobs, chunksize=2), 1):
            results.append(result)
            if arguments.verbose:
                print(f"tune_fine_start: {result['estimator']} {result['name']}: tones "
                      f"{' '.join(f'{tone:.2f}' for tone in result['tone_bins'])}, peaks {result['peaks']}, "
                      f"{result['deep']} deep, {result['wrong']} wrong", flush=True)
            if done % 24 == 0 or done == len(jobs):
                print(f"tune_fine_start: {done} of {len(jobs)} runs", flush=True)

    for name in arguments.estimators:
        mine = [result for result in results if result["estimator"] == name]
        print("tune_fine_start: " + summary(f"{name} first visits", [r for r in mine if not r["revisit"]]))
        print("tune_fine_start: " + summary(f"{name} revisits", [r for r in mine if r["revisit"]]))
        print("tune_fine_start: " + summary(f"{name} all", mine), flush=True)


if __name__ == "__main__":
    main()
