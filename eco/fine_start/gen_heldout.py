#!/usr/bin/env python3
# Release 1.1 held-out stimulus generator

import argparse
import csv
import importlib
import math
import multiprocessing
import shutil
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
FOLDER = ROOT / "tests" / "cases" / "heldout_fine_start"
GENERATOR = "eco/fine_start/gen_heldout.py"

# Seeds clear of the cases, the first held-out set (4001 to 4247) and the tuning draw (5001 to 5347)
DRAW_SEED = 7001
NOISE_SEED = 7100
PACKET_SEED = 7300

MODULATIONS = (("DH1", "DH3"), ("2-DH1", "2-DH3"), ("3-DH1", "3-DH3"))
OFFSET_BANDS_KHZ = ((-75.0, -37.5), (-37.5, 0.0), (0.0, 37.5), (37.5, 75.0))
VISITS = ("first", "revisit")
CHANNELS = 80

# Ranges of the draw, as for the first held-out set
SNR_DB = (20.0, 34.0)
AMPLITUDE = (300.0, 900.0)
TONE_DB = (-14.0, 0.0)
TONE_CENTRE_BINS = (2, 30)
TONE_SPACING_BINS = 3.0
DRIFT_HZ_PER_US = 20.0
MOD_DELAY = (30, 480)
PEAK_LIMIT = 1900.0
RESERVED_LAPS = range(0x9E8B00, 0x9E8B40)

# Tones sit in eight equal bands of the fraction of a bin, each band used equally often over the draw
FRACTION_BANDS = 8

# The case checks compare PEAKS [18:0] only, so each window also reads the bits above
PEAKS_FRACTIONS = 0xFFF80000

# Earlier windows of a revisit carry no packet and end after arming plus a drawn tracking time
EARLIER_WINDOW_CYCLES = (6600, 18000)


def load_model(model):
    """Import radio and gen_cases from a model folder, so that either release can write the checks."""
    sys.path.insert(0, str(Path(model).resolve()))
    radio = importlib.import_module("radio")
    gen_cases = importlib.import_module("gen_cases")
    return radio, gen_cases


def fraction_bands(random, tones):
    """Band of each tone of the draw, every band used tones / FRACTION_BANDS times in a random order."""
    count = -(-tones // FRACTION_BANDS) * FRACTION_BANDS
    return list(random.permutation(np.arange(count) % FRACTION_BANDS))


def draw_tones(random, count, bands=None):
    """Tone positions in bins, at least three bins apart, each in the next band of the fraction."""
    positions = []
    while len(positions) < count:
        band = int(bands.pop()) if bands is not None else int(random.integers(FRACTION_BANDS))
        fraction = -0.5 + (band + random.uniform()) / FRACTION_BANDS
        while True:
            centre = int(random.integers(TONE_CENTRE_BINS[0], TONE_CENTRE_BINS[1] + 1))
            candidate = centre + fraction
            if all(abs(candidate - other) >= TONE_SPACING_BINS for other in positions):
                break
        positions.append(float(candidate))
    return positions


def draw_history(random, interferers):
    """Windows on the packet's channel before it, each a list of tone indices or of stale tone positions."""
    earlier = int(random.integers(1, 3))
    if interferers == 0:
        # a tone that was there before and has gone
        stale = draw_tones(random, 1)
        return dict(windows=[{"stale": stale} for _ in range(earlier)], appears="gone")

    # keep some of the packet's tones in the history and leave at least one new
    kept_count = int(random.integers(0, interferers))
    kept = sorted(int(index) for index in random.choice(interferers, kept_count, replace=False))
    windows = [{"tones": kept} for _ in range(earlier)]
    appears = "packet window"

    # in half of the revisits the new tones come one window early, so that the average has taken them in once
    if random.uniform() < 0.5:
        windows.append({"tones": list(range(interferers))})
        appears = "one window earlier"
    return dict(windows=windows, appears=appears)


def draw_plan(radio, draw_seed=DRAW_SEED, noise_seed=NOISE_SEED, packet_seed=PACKET_SEED, prefix="packet"):
    """Cross modulation, interferer count, offset band and visit, and draw the rest of each packet."""
    random = np.random.default_rng(draw_seed)
    cells = len(MODULATIONS) * 4 * len(OFFSET_BANDS_KHZ) * len(VISITS)
    order = list(random.permutation(CHANNELS))
    while len(order) < cells:
        order += list(random.permutation(CHANNELS))
    tone_count = len(MODULATIONS) * len(OFFSET_BANDS_KHZ) * len(VISITS) * sum(range(4))
    bands = fraction_bands(random, tone_count)
    plan = []
    for modulation, types in enumerate(MODULATIONS):
        for interferers in range(4):
            for band, (low, high) in enumerate(OFFSET_BANDS_KHZ):
                for visit in VISITS:
                    index = len(plan)

                    # packet
                    packet_type = types[(interferers + band + (visit == "revisit")) % 2]
                    largest = radio.PACKET_TYPES[packet_type][2]
                    length = int(random.integers(largest // 2, largest + 1))
                    lap = int(random.integers(0, 1 << 24))
                    while lap in RESERVED_LAPS:
                        lap = int(random.integers(0, 1 << 24))

                    # channel, level and noise
                    snr_db = float(random.uniform(*SNR_DB))
                    amplitude = float(math.exp(random.uniform(math.log(AMPLITUDE[0]), math.log(AMPLITUDE[1]))))
                    offset_khz = float(random.uniform(low, high))
                    drift = float(random.uniform(-DRIFT_HZ_PER_US, DRIFT_HZ_PER_US))

                    # interferers between bins, and for a revisit the windows that wrote the history
                    bins = draw_tones(random, interferers, bands)
                    tone_db = [float(random.uniform(*TONE_DB)) for _ in bins]
                    history = dict(windows=[], appears="")
                    if visit == "revisit":
                        history = draw_history(random, interferers)
                    for window in history["windows"]:
                        window["cycles"] = int(random.integers(*EARLIER_WINDOW_CYCLES))
                        if "stale" in window:
                            window["stale_db"] = [float(random.uniform(*TONE_DB)) for _ in window["stale"]]

                    # scale everything down together when the peak would reach the ADC's full scale
                    tone_levels = [amplitude * 10 ** (level / 20) for level in tone_db]
                    stale_levels = [amplitude * 10 ** (level / 20) for window in history["windows"]
                                    for level in window.get("stale_db", [])]
                    noise_rms = amplitude * math.sqrt(12.0 / 10 ** (snr_db / 10))
                    peak = amplitude + max(sum(tone_levels), max(stale_levels, default=0.0)) \
                        + 3 * math.sqrt(2) * noise_rms
                    scale = min(1.0, PEAK_LIMIT / peak)

                    plan.append(dict(
                        name=f"{prefix}_{index:02d}", index=index, noise_seed=noise_seed + index,
                        packet_seed=packet_seed + index, packet_type=packet_type, length=length, lap=lap,
                        uap=int(random.integers(0, 256)), clock=int(random.integers(0, 128)),
                        lt_addr=int(random.integers(1, 8)), channel=int(order[index]), interferers=interferers,
                        band=band, visit=visit, snr_db=snr_db, amplitude=amplitude * scale,
                        noise_rms=noise_rms * scale, offset_hz=offset_khz * 1e3, drift=drift, tone_bins=bins,
                        tone_levels=[level * scale for level in tone_levels], tone_db=tone_db,
                        history=history,
                        mod_delay=int(random.integers(MOD_DELAY[0], MOD_DELAY[1] + 1))))
    return plan


def window_tones(entry, window):
    """(bin, level) pairs of an earlier window."""
    if "stale" in window:
        return [(position, entry["amplitude"] * 10 ** (level / 20))
                for position, level in zip(window["stale"], window["stale_db"])]
    return [(entry["tone_bins"][index], entry["tone_levels"][index]) for index in window["tones"]]


def stage(entry, radio, gen_cases, header):
    """Script one packet's case: the earlier windows of a revisit, then the packet's window."""
    body_random = np.random.default_rng(entry["packet_seed"])
    body = body_random.integers(0, 256, entry["length"]).tolist()
    packet = radio.Packet(entry["packet_type"], body=body, lap=entry["lap"], uap=entry["uap"], clock=entry["clock"],
                          lt_addr=entry["lt_addr"], seed=entry["packet_seed"])
    case = gen_cases.Case(entry["name"], seed=entry["noise_seed"])
    case.header = header
    outcome = {"earlier": []}

    # earlier windows on the channel write its history
    for tag, window in enumerate(entry["history"]["windows"]):
        case.write(gen_cases.SAMPLE_BUSY_MAX, 0)
        info = case.window(entry["channel"], None, tones=window_tones(entry, window), noise_rms=entry["noise_rms"],
                           amplitude=entry["amplitude"], tag=tag)
        case.stop(info["start_cycle"] + window["cycles"], info)
        case.check_window(info)
        case.lines.append(lambda results, info=info: fraction_check(gen_cases, results, info))
        outcome["earlier"].append(info)

    # the packet's window, after the capture
    tag = len(entry["history"]["windows"])
    case.write(gen_cases.SAMPLE_BUSY_MAX, 0)
    tones = list(zip(entry["tone_bins"], entry["tone_levels"]))
    info = gen_cases.busy_window(case, entry["channel"], packet, tones=tones, noise_rms=entry["noise_rms"],
                                 amplitude=entry["amplitude"], carrier_offset_hz=entry["offset_hz"],
                                 drift_hz_per_us=entry["drift"], mod_delay=entry["mod_delay"], tag=tag)

    # limits, then the model comparison and the sent bits
    case.wait(200)
    case.op("FIGURE", argument=gen_cases.ARM_CYCLES, data=1, extra=0xFFFF)
    case.advance(gen_cases.READ_CYCLES)
    case.op("FIGURE", argument=gen_cases.SAMPLE_BUSY_MAX, data=2, extra=0xFF)
    case.advance(gen_cases.READ_CYCLES)
    case.read(gen_cases.STATUS, 0, 0x41)
    case.defer(lambda results: checks(gen_cases, results, info, packet, outcome))
    case.advance(300 + 256 * gen_cases.PAYLOAD_WORD_CYCLES)
    case.finish()
    return case, info, packet, outcome


def fraction_check(gen_cases, results, info):
    """Read the upper PEAKS bits, which hold the fractions of release 1.1, after an armed window."""
    window = results["windows"][info["window"]]
    if window.arm is None or not window.arm["arm"]:
        return []
    return [("READ", gen_cases.PEAKS, results["receiver"].peaks_register(window), PEAKS_FRACTIONS)]


def checks(gen_cases, results, info, packet, outcome):
    """Hold the window to the model, and to the sent bits when the model decodes them all."""
    lines = gen_cases.model_checks(results, info, True) + fraction_check(gen_cases, results, info)
    windows = results["windows"]
    window = windows[info["window"]]
    case = results["case"]

    # count the model's wrong and missing symbols against the sent ones
    sent = [gen_cases.symbol_code(kind, bits) for kind, bits in packet.expected_symbols()]
    decoded = [gen_cases.rxbb_symbol(kind, data) for kind, data in window.symbols]
    wrong = sum(1 for index, code in enumerate(sent) if index >= len(decoded) or decoded[index] != code)
    peaks = [window.arm["peak_bin"][n] for n in range(3) if window.arm["peak_valid"][n]]
    earlier_peaks = []
    for other in windows[:info["window"]]:
        arm = other.arm or {"peak_valid": [0, 0, 0], "peak_bin": [0, 0, 0]}
        earlier_peaks.append([arm["peak_bin"][n] for n in range(3) if arm["peak_valid"][n]])
    outcome.update(sent=len(sent), delivered=len(decoded), wrong=wrong, arm_cycles=window.arm["arm_cycles"],
                   peaks=peaks, earlier_peaks=earlier_peaks,
                   peaks_register=results["receiver"].peaks_register(window))
    if wrong:
        return lines

    lines.append(("SYMBOLS", sent, 0, 0))
    bits = [bit for group in packet.payload_groups for bit in group]
    offset = len(case.payload)
    case.payload += gen_cases.pack_words(bits)
    lines.append(("PAYLOAD_SENT", offset, len(bits), 2))
    return lines


def history_text(entry, field):
    windows = entry["history"]["windows"]
    if field == "tones":
        return " / ".join(" ".join(f"{(position - 16) * 31_250.0:+.0f}" for position, _ in window_tones(entry, w))
                          or "none" for w in windows)
    return " ".join(str(w["cycles"]) for w in windows)


def manifest_row(entry, outcome, release):
    low, high = OFFSET_BANDS_KHZ[entry["band"]]
    bins = entry["tone_bins"]
    new = [index for index in range(len(bins))
           if entry["visit"] == "revisit" and not all(index in w.get("tones", []) for w in entry["history"]["windows"])]
    prefix = f"release_{release.replace('.', '_')}_model"
    return {
        "packet": entry["name"],
        "visit": entry["visit"],
        "type": entry["packet_type"],
        "body_bytes": entry["length"],
        "channel": entry["channel"],
        "interferers": entry["interferers"],
        "tone_bin": " ".join(f"{position:.4f}" for position in bins),
        "tone_hz": " ".join(f"{(position - 16) * 31_250.0:+.0f}" for position in bins),
        "tone_fraction": " ".join(f"{position - round(position):+.3f}" for position in bins),
        "tone_db": " ".join(f"{level:+.1f}" for level in entry["tone_db"]),
        "new_tones": " ".join(str(index) for index in new),
        "earlier_windows": len(entry["history"]["windows"]),
        "earlier_tones_hz": history_text(entry, "tones"),
        "earlier_cycles": history_text(entry, "cycles"),
        "tone_appears": entry["history"]["appears"],
        "snr_db": f"{entry['snr_db']:.1f}",
        "amplitude": f"{entry['amplitude']:.0f}",
        "offset_band_khz": f"{low:+.1f} {high:+.1f}",
        "offset_khz": f"{entry['offset_hz'] / 1e3:+.1f}",
        "drift_hz_per_us": f"{entry['drift']:+.1f}",
        "sent_symbols": outcome["sent"],
        f"{prefix}_symbols": outcome["delivered"],
        f"{prefix}_wrong": outcome["wrong"],
        f"{prefix}_decodes": "yes" if outcome["wrong"] == 0 else "no",
        f"{prefix}_arm_cycles": outcome["arm_cycles"],
        f"{prefix}_peaks": " ".join(str(peak) for peak in outcome["peaks"]),
        f"{prefix}_earlier_peaks": " / ".join(" ".join(str(peak) for peak in peaks) or "none"
                                              for peaks in outcome["earlier_peaks"]),
    }


def build(arguments):
    entry, model, out, release = arguments
    radio, gen_cases = load_model(model)
    gen_cases.CASES = Path(out)
    header = f"// generated by {GENERATOR} with the release {release} model; edit the generator, not this file"
    case, info, packet, outcome = stage(entry, radio, gen_cases, header)
    case.write_files()
    return manifest_row(entry, outcome, release)


def write_set(model, out, release, jobs, names=None):
    radio, _ = load_model(model)
    plan = draw_plan(radio)
    if names:
        plan = [entry for entry in plan if entry["name"] in names]
    out = Path(out)

    # start from an empty folder, so that no case of an older draw is left behind
    if out.exists() and not names:
        shutil.rmtree(out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"gen_heldout: {len(plan)} packets with the release {release} model from {model} on {jobs} processes",
          flush=True)
    rows = []
    prefix = f"release_{release.replace('.', '_')}_model"
    with multiprocessing.Pool(jobs) as pool:
        for row in pool.imap(build, [(entry, model, out, release) for entry in plan]):
            rows.append(row)
            print(f"gen_heldout: {row['packet']} {row['visit']:7} {row['type']:5} {row['interferers']} tones: "
                  f"{row[prefix + '_wrong']} wrong of {row['sent_symbols']}", flush=True)

    # a partial set keeps the manifest of the whole one
    if names:
        return rows
    with open(out / "packets.csv", "w", newline="") as handle:
        handle.write(f"# generated by {GENERATOR} with the release {release} model; edit the generator, not this file\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    decoded = sum(1 for row in rows if row[prefix + "_decodes"] == "yes")
    print(f"gen_heldout: the release {release} model decodes {decoded} of {len(rows)} packets without a wrong symbol")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--model", default=str(ROOT / "model"), help="model folder that writes the expected files")
    parser.add_argument("--release", default="1.0", help="release of that model, named in every file")
    parser.add_argument("--out", default=str(FOLDER))
    parser.add_argument("packets", nargs="*", help="write only these packets")
    arguments = parser.parse_args()
    write_set(arguments.model, arguments.out, arguments.release, arguments.jobs, arguments.packets)


if __name__ == "__main__":
    main()
