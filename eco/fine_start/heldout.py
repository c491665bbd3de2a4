#!/usr/bin/env python3
# Held-out runs of releases 1.0 and 1.1

import argparse
import concurrent.futures
import csv
import importlib
import importlib.util
import json
import multiprocessing
import re
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SETS = ("heldout_fine_start", "heldout")
NEW_SET = "heldout_fine_start"
ARM_LIMIT = 1400
SLOT_LIMIT = 18
TIMEOUT_SECONDS = 900
BIN_KHZ = 31.25
FRACTION_STEPS = 16
SUPPRESSION_DB = 20.0
MODULATIONS = {"DH": "GFSK", "2-": "pi/4-DQPSK", "3-": "8DPSK"}
CHECKED = re.compile(r"^bench: checked (\d+) symbols from 0 of the window, (\d+) wrong")
ARM_READ = re.compile(r"^bench: +ARM_CYCLES reads (\d+)$", re.M)
BUSY_READ = re.compile(r"^bench: SAMPLE_BUSY_MAX reads (\d+)$", re.M)


def fail(message):
    print(f"heldout: FAIL {message}", flush=True)
    print("HELDOUT FAIL", flush=True)
    raise SystemExit(1)


def modulation(packet_type):
    return MODULATIONS[packet_type[:2]]


# Model side, one worker process per job

MODEL = {}


def load_models(model, set_name, out, release):
    """Import one release's model in this process and record every notch coefficient it takes."""
    model = str(Path(model).resolve())
    sys.path.insert(0, model)
    rxbb = importlib.import_module("rxbb")
    gen_cases = importlib.import_module("gen_cases")
    radio = importlib.import_module("radio")
    tune = importlib.import_module("tune_notch")
    if set_name == NEW_SET:
        spec = importlib.util.spec_from_file_location("fine_start_heldout", HERE / "gen_heldout.py")
        generator = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(generator)
        gen_cases.CASES = Path(out) / "tests" / "cases" / NEW_SET
    else:
        generator = importlib.import_module("gen_heldout")
        gen_cases.CASES = Path(out) / "tests" / "cases"

    class RecordingReceiver(rxbb.Receiver):
        def __init__(self, *arguments, **options):
            super().__init__(*arguments, **options)
            self.trace = []
            bank = self.notch
            push = bank.push

            def recorded(fe_i, fe_q, sync_found=False):
                self.trace.append((bank.coefficients(), list(bank.armed), bank.config.pole(bool(sync_found))))
                return push(fe_i, fe_q, sync_found)

            bank.push = recorded
            MODEL["receiver"] = self

        def sample(self, window, output, mod_value, strobe):
            if not hasattr(window, "trace_start"):
                window.trace_start = len(self.trace)
            super().sample(window, output, mod_value, strobe)

    rxbb.Receiver = RecordingReceiver
    MODEL.update(rxbb=rxbb, gen_cases=gen_cases, radio=radio, tune=tune, generator=generator, set=set_name,
                 release=release)


def plan():
    generator = MODEL["generator"]
    if MODEL["set"] == NEW_SET:
        return generator.draw_plan(MODEL["radio"])
    return generator.draw_plan()


def suppression_at_sync_end(window, info, tones):
    """Notch bank gain for a unit tone at each drawn frequency, where the access code ends."""
    rxbb, tune, gen_cases = MODEL["rxbb"], MODEL["tune"], MODEL["gen_cases"]
    receiver = MODEL["receiver"]
    trace = receiver.trace[window.trace_start:window.trace_start + len(window.fe_out)]
    first_adc = (window.first_strobe - rxbb.STROBE_CYCLE) // 6 - 1
    packet_sample = int(round((info["packet_at"] + tune.FRONT_END_DELAY_ADC - first_adc) / tune.DECIMATION))
    sync_end = packet_sample + tune.ACCESS_CODE_SYMBOLS * tune.SYMBOL_SAMPLES
    if not tones:
        return [], sync_end
    if sync_end >= len(trace):
        raise ValueError(f"the access code ends at sample {sync_end}, after the window's {len(trace)} samples")
    time = np.arange(len(trace))
    units = [np.exp(2j * np.pi * gen_cases.bin_offset_hz(tone) * time / tune.SAMPLE_RATE_HZ) for tone in tones]
    shadow = tune.shadow_bank(trace, units)
    return [-tune.decibels(tune.smooth_power(output)[sync_end]) for output in shadow], sync_end


def new_tones(entry):
    """Tones of the packet's window that some earlier window on the channel lacked."""
    history = entry.get("history", {"windows": []})["windows"]
    return [index for index in range(len(entry["tone_bins"]))
            if history and not all(index in window.get("tones", []) for window in history)]


def model_packet(entry):
    """Run one packet, keeping a crash of the model as that packet's failure."""
    try:
        return measure_packet(entry)
    except Exception as error:
        history = entry.get("history", {"windows": []})["windows"]
        return dict(new_tones=new_tones(entry), packet=entry["name"], set=MODEL["set"], release=MODEL["release"],
                    visit=entry.get("visit", "first"), type=entry["packet_type"],
                    modulation=modulation(entry["packet_type"]), interferers=entry["interferers"],
                    band=entry["band"], channel=entry["channel"], windows=0, expected_windows=len(history) + 1,
                    sent=0, delivered=0, wrong=None, decodes=False, arm_cycles=[], peaks=[],
                    tones=[float(tone) for tone in entry["tone_bins"]], suppression_db=[],
                    sync_end=None, estimates=[], manifest=None, error=f"model crashed: {type(error).__name__} {error}")


def measure_packet(entry):
    """Write one packet's checks from this release's model and measure its figures."""
    generator, gen_cases = MODEL["generator"], MODEL["gen_cases"]
    if MODEL["set"] == NEW_SET:
        header = (f"// generated by eco/fine_start/gen_heldout.py with the release {MODEL['release']} model; "
                  "edit the generator, not this file")
        case, info, packet, outcome = generator.stage(entry, MODEL["radio"], gen_cases, header)
        history = entry["history"]["windows"]
        visit = entry["visit"]
    else:
        case, info, packet, outcome = generator.stage(entry)
        history, visit = [], "first"
    new = new_tones(entry)
    case.write_files()
    receiver = MODEL["receiver"]
    windows = receiver.windows
    window = windows[info["window"]]
    row = (generator.manifest_row(entry, outcome, MODEL["release"]) if MODEL["set"] == NEW_SET
           else generator.manifest_row(entry, outcome))

    # packet window: symbols, arming and peaks
    sent = [gen_cases.symbol_code(kind, bits) for kind, bits in packet.expected_symbols()]
    decoded = [gen_cases.rxbb_symbol(kind, data) for kind, data in window.symbols]
    wrong = sum(1 for index, code in enumerate(sent) if index >= len(decoded) or decoded[index] != code)
    arm = window.arm
    fractions = arm.get("peak_fraction", [0, 0, 0])
    peaks = [(int(arm["peak_bin"][n]), int(fractions[n])) for n in range(3) if arm["peak_valid"][n]]

    # tone depth where the access code ends, and each peak's estimate against the nearest drawn tone
    tones = [float(tone) for tone in entry["tone_bins"]]
    suppression, sync_end = suppression_at_sync_end(window, info, tones)
    estimates = []
    for bin_index, fraction in peaks:
        near = [tone for tone in tones if abs(tone - bin_index) <= 1.0]
        tone = min(near, key=lambda value: abs(value - bin_index)) if near else None
        error = abs(bin_index + fraction / FRACTION_STEPS - tone) * BIN_KHZ if tone is not None else None
        estimates.append(dict(bin=bin_index, fraction=fraction, tone=tone, error_khz=error,
                              new=tone is not None and tones.index(tone) in new))
    return dict(
        packet=entry["name"], set=MODEL["set"], release=MODEL["release"], visit=visit, type=entry["packet_type"],
        modulation=modulation(entry["packet_type"]), interferers=entry["interferers"], band=entry["band"],
        channel=entry["channel"], windows=len(windows), expected_windows=len(history) + 1, sent=len(sent),
        delivered=len(decoded), wrong=wrong, decodes=wrong == 0,
        arm_cycles=[other.arm["arm_cycles"] for other in windows if other.arm is not None and other.arm["arm"]],
        peaks=peaks, tones=tones, new_tones=new, suppression_db=suppression, sync_end=sync_end,
        estimates=estimates, manifest=row)


def body(path, skip_header):
    """File contents, without the first line where that names the model that wrote the file."""
    text = path.read_bytes()
    return text.split(b"\n", 1)[1] if skip_header else text


def same_files(written, kept, stimulus_only, skip=()):
    """Names of the files that differ between the written and the committed set."""
    differ = []
    written_packets = sorted(path.name for path in written.iterdir() if path.is_dir() and path.name not in skip)
    kept_packets = sorted(path.name for path in kept.iterdir() if path.is_dir() and path.name not in skip)
    if written_packets != kept_packets:
        return [f"packet folders {len(written_packets)} written, {len(kept_packets)} kept"]
    names = ["adc.hex"] if stimulus_only else ["adc.hex", "script.hex", "symbols.hex", "payload.hex"]
    for packet in written_packets:
        for name in names:
            if not (kept / packet / name).is_file():
                differ.append(f"{packet}/{name} missing")
            elif body(written / packet / name, stimulus_only) != body(kept / packet / name, stimulus_only):
                differ.append(f"{packet}/{name}")
    if not stimulus_only and (written / "packets.csv").read_bytes() != (kept / "packets.csv").read_bytes():
        differ.append("packets.csv")
    return differ


def write_manifest(folder, rows, set_name, release):
    generator = "eco/fine_start/gen_heldout.py" if set_name == NEW_SET else "model/gen_heldout.py"
    model = f" with the release {release} model" if set_name == NEW_SET else ""
    with open(folder / "packets.csv", "w", newline="") as handle:
        handle.write(f"# generated by {generator}{model}; edit the generator, not this file\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def expected(arguments):
    out = Path(arguments.out)
    folder = out / "tests" / "cases" / arguments.set
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    options = (arguments.model, arguments.set, out, arguments.release)
    load_models(*options)
    entries = plan()
    print(f"heldout: release {arguments.release} model from {arguments.model} writes the checks of "
          f"{len(entries)} packets of {arguments.set} on {arguments.jobs} processes", flush=True)
    records = []
    # the workers are forked after the import, so that they inherit the recording receiver
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        for record in pool.imap(model_packet, entries):
            records.append(record)
            if record.get("error"):
                print(f"heldout: [{len(records):2}/{len(entries)}] {arguments.set}/{record['packet']} FAIL "
                      f"{record['error']}", flush=True)
                continue
            depth = " ".join(f"{value:.0f}" for value in record["suppression_db"]) or "-"
            print(f"heldout: [{len(records):2}/{len(entries)}] {arguments.set}/{record['packet']} "
                  f"{record['visit']:7} {record['type']:5} {record['interferers']} tones: model "
                  f"{'decodes' if record['decodes'] else str(record['wrong']) + ' wrong'}, peaks "
                  f"{' '.join(f'{b}{f:+d}/16' for b, f in record['peaks']) or '-'}, depth {depth} dB", flush=True)
    rows = [record.pop("manifest") for record in records]
    write_manifest(folder, [row for row in rows if row is not None], arguments.set, arguments.release)
    (out / f"{arguments.set}.json").write_text(json.dumps(records, indent=1) + "\n")
    crashed = [record for record in records if record.get("error")]

    # the stimulus must be the committed one, and release 1.0's checks the committed ones
    kept = arguments.same_as or arguments.stimulus
    if kept:
        skip = {record["packet"] for record in crashed}
        differ = same_files(folder, Path(kept), arguments.same_as is None, skip)
        what = "stimulus" if arguments.same_as is None else "stimulus and checks"
        if differ:
            fail(f"{len(differ)} files differ from the {what} in {kept}: {', '.join(differ[:6])}")
        print(f"heldout: the {what} of {len(records)} packets equal {kept}", flush=True)
    decoded = sum(record["decodes"] for record in records)
    print(f"heldout: release {arguments.release} model decodes {decoded} of {len(records)} packets of "
          f"{arguments.set}", flush=True)
    if crashed:
        fail(f"the release {arguments.release} model crashed on {len(crashed)} packets of {arguments.set}: "
             f"{' '.join(record['packet'] for record in crashed)}")


# Testbench side

def run_packet(bench, root, logs, record, period_ns):
    """Run one packet's case and judge its log against the model's record."""
    name = f"{record['set']}/{record['packet']}"
    log = logs / f"{record['packet']}.log"
    reasons = []
    if record.get("error"):
        return record, False, [], [], [record["error"]]
    if not (root / "tests" / "cases" / name / "script.hex").is_file():
        return record, False, [], [], [f"no case folder {name} under {root}"]
    command = [str(bench), "+verilator+quiet", f"+test={name}", f"+period_ns={period_ns}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS)
        if result.returncode != 0:
            reasons.append(f"bench exited with {result.returncode}")
    except subprocess.TimeoutExpired:
        reasons.append(f"no end within {TIMEOUT_SECONDS} s")
    text = log.read_text(errors="replace")
    lines = text.splitlines()

    # verdict lines of the bench, its own messages first
    reasons = [line.strip() for line in lines
               if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line] + reasons
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        reasons.append("last line is not BENCH PASS")

    # one reading of each limit per window
    arm = [int(value) for value in ARM_READ.findall(text)]
    busy = [int(value) for value in BUSY_READ.findall(text)]
    windows = record["expected_windows"]
    if record["windows"] != windows:
        reasons.append(f"the model closed {record['windows']} windows, the case has {windows}")
    if len(arm) != windows:
        reasons.append(f"{len(arm)} ARM_CYCLES readings for {windows} windows")
    if len(busy) != windows:
        reasons.append(f"{len(busy)} SAMPLE_BUSY_MAX readings for {windows} windows")
    reasons += [f"ARM_CYCLES {value} outside 1 to {ARM_LIMIT}" for value in arm if not 1 <= value <= ARM_LIMIT]
    reasons += [f"SAMPLE_BUSY_MAX {value} outside 1 to {SLOT_LIMIT}" for value in busy
                if not 1 <= value <= SLOT_LIMIT]

    # a packet that the model decodes must have been held to every sent symbol
    if record["decodes"]:
        checks = [match for match in map(CHECKED.match, lines) if match and int(match.group(1)) == record["sent"]]
        if not checks:
            reasons.append(f"no check of the {record['sent']} sent symbols in the log")
        elif any(int(match.group(2)) for match in checks):
            reasons.append("sent symbols decoded wrong")
    return record, not reasons, arm, busy, reasons


def judge(arguments):
    root = Path(arguments.root).resolve()
    bench = Path(arguments.bench).resolve()
    if not bench.is_file():
        fail(f"no bench {bench}")
    status = 0
    for set_name in arguments.sets:
        source = root / f"{set_name}.json"
        if not source.is_file():
            fail(f"no model record {source}")
        records = json.loads(source.read_text())
        if arguments.packets:
            records = [record for record in records if record["packet"] in arguments.packets]
            if len(records) != len(arguments.packets):
                fail(f"{set_name} lacks some of {' '.join(arguments.packets)}")
        logs = root / "logs" / set_name
        logs.mkdir(parents=True, exist_ok=True)
        print(f"heldout: release {arguments.release} RTL on {len(records)} packets of {set_name} on "
              f"{arguments.jobs} processes", flush=True)
        results = []
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = [pool.submit(run_packet, bench, root, logs, record, arguments.period_ns) for record in records]
            for future in concurrent.futures.as_completed(futures):
                record, passed, arm, busy, reasons = future.result()
                results.append(dict(packet=record["packet"], passed=passed, arm=arm, busy=busy, reasons=reasons,
                                    rtl_decodes=passed and record["decodes"]))
                print(f"heldout: [{len(results):2}/{len(records)}] {set_name}/{record['packet']} "
                      f"{'PASS' if passed else 'FAIL'}, ARM_CYCLES {' '.join(map(str, arm)) or '-'}, "
                      f"SAMPLE_BUSY_MAX {' '.join(map(str, busy)) or '-'}", flush=True)
                for reason in reasons[:4]:
                    print(f"heldout:     {reason}", flush=True)
        results.sort(key=lambda result: result["packet"])
        (root / f"{set_name}.judged.json").write_text(json.dumps(results, indent=1) + "\n")
        failures = [result for result in results if not result["passed"]]
        for result in failures:
            print(f"heldout: FAIL {set_name}/{result['packet']} {result['reasons'][0]}", flush=True)
        print(f"heldout: release {arguments.release} RTL passes {len(results) - len(failures)} of {len(results)} "
              f"packets of {set_name}", flush=True)
        status |= bool(failures)
    print("HELDOUT FAIL" if status else "HELDOUT PASS", flush=True)
    return status


# Report

def load_release(folder, set_name):
    folder = Path(folder)
    paths = [folder / f"{set_name}.json", folder / f"{set_name}.judged.json"]
    for path in paths:
        if not path.is_file():
            fail(f"no {path}")
    records = {record["packet"]: record for record in json.loads(paths[0].read_text())}
    for result in json.loads(paths[1].read_text()):
        records[result["packet"]].update(result)
    if any("passed" not in record for record in records.values()):
        fail(f"{paths[1]} does not judge every packet of {paths[0]}")
    return records


def decoded_table(before, after, key, names):
    lines = [f"  {'group':24} {'packets':>8} {'1.0 decodes':>12} {'1.1 decodes':>12}"]
    for name in names:
        members = [packet for packet, record in before.items() if key(record) == name]
        lines.append(f"  {str(name):24} {len(members):8} "
                     f"{sum(before[packet]['rtl_decodes'] for packet in members):12} "
                     f"{sum(after[packet]['rtl_decodes'] for packet in members):12}")
    return lines


def depth_line(records, label, select=lambda record, index: True):
    """Tones 20 dB down; a packet whose model crashed leaves its tones unmeasured, and not down."""
    depths = [depth for record in records.values() for index, depth in enumerate(record["suppression_db"])
              if select(record, index)]
    unmeasured = sum(1 for record in records.values() if record.get("error")
                     for index in range(len(record["tones"])) if select(record, index))
    if not depths:
        return f"{label}: no tone measured, {unmeasured} unmeasured"
    deep = sum(depth >= SUPPRESSION_DB for depth in depths)
    median = round(statistics.median(depths), 1) + 0.0
    return (f"{label}: {deep} of {len(depths) + unmeasured} tones 20 dB down ({unmeasured} unmeasured), "
            f"median depth {median:.1f} dB")


def estimate_line(records, label, select=lambda record, estimate: True):
    errors = [estimate["error_khz"] for record in records.values() for estimate in record["estimates"]
              if estimate["error_khz"] is not None and select(record, estimate)]
    spurious = sum(1 for record in records.values() for estimate in record["estimates"]
                   if estimate["error_khz"] is None and select(record, estimate))
    if not errors:
        return f"{label}: no peak with a tone within one bin, {spurious} without"
    return (f"{label}: {len(errors)} peaks on a tone, error median {statistics.median(errors):.1f} kHz, "
            f"largest {max(errors):.1f} kHz; {spurious} peaks without a tone")


def report_set(set_name, before, after):
    title = "new draw" if set_name == NEW_SET else "first set, no longer held out"
    lines = [f"{set_name} ({title}): {len(before)} packets"]
    if set(before) != set(after):
        fail(f"{set_name}: the releases ran different packets")
    for label, records in (("1.0", before), ("1.1", after)):
        passed = sum(record["passed"] for record in records.values())
        arm = [value for record in records.values() for value in record["arm"]]
        busy = [value for record in records.values() for value in record["busy"]]
        lines.append(f"  release {label} RTL against its model: {passed} of {len(records)} packets pass; "
                     f"ARM_CYCLES {min(arm, default=0)} to {max(arm, default=0)}, SAMPLE_BUSY_MAX "
                     f"{min(busy, default=0)} to {max(busy, default=0)} over {len(arm)} windows")
    lines.append("  decoded by interferer count")
    lines += decoded_table(before, after, lambda record: record["interferers"], range(4))
    lines.append("  decoded by modulation")
    lines += decoded_table(before, after, lambda record: record["modulation"], ("GFSK", "pi/4-DQPSK", "8DPSK"))
    visits = sorted({record["visit"] for record in before.values()})
    if len(visits) > 1:
        lines.append("  decoded by visit")
        lines += decoded_table(before, after, lambda record: record["visit"], visits)
    total = [f"  all {len(before)} packets: release 1.0 decodes {sum(r['rtl_decodes'] for r in before.values())}, "
             f"release 1.1 decodes {sum(r['rtl_decodes'] for r in after.values())}"]
    lines += total
    for label, records in (("1.0", before), ("1.1", after)):
        lines.append(f"  release {label} " + depth_line(records, "all tones"))
        if len(visits) > 1:
            lines.append(f"  release {label} " + depth_line(
                records, "first visits", lambda record, index: record["visit"] == "first"))
            lines.append(f"  release {label} " + depth_line(
                records, "tones new to a revisit", lambda record, index: index in record["new_tones"]))
    for label, records in (("1.0", before), ("1.1", after)):
        crashed = sorted(packet for packet, record in records.items() if record.get("error"))
        if crashed:
            lines.append(f"  release {label} model crashed, so no figures, on {' '.join(crashed)}")
    for label, records in (("1.0", before), ("1.1", after)):
        lines.append(f"  release {label} " + estimate_line(records, "estimate"))
        if len(visits) > 1:
            lines.append(f"  release {label} " + estimate_line(
                records, "estimate, first visits", lambda record, estimate: record["visit"] == "first"))
            lines.append(f"  release {label} " + estimate_line(
                records, "estimate, tones new to a revisit", lambda record, estimate: estimate["new"]))

    # packets that change between the releases
    lost = sorted(packet for packet in before if before[packet]["rtl_decodes"] and not after[packet]["rtl_decodes"])
    gained = sorted(packet for packet in before if after[packet]["rtl_decodes"] and not before[packet]["rtl_decodes"])
    lines.append(f"  decoded on 1.1 only: {' '.join(gained) or 'none'}")
    lines.append(f"  decoded on 1.0 only: {' '.join(lost) or 'none'}")
    failures = {label: sorted(packet for packet, record in records.items() if not record["passed"])
                for label, records in (("1.0", before), ("1.1", after))}
    return lines, lost, failures


def report(arguments):
    text = []
    verdict = True
    for set_name in SETS:
        before = load_release(arguments.before, set_name)
        after = load_release(arguments.after, set_name)
        lines, lost, failures = report_set(set_name, before, after)
        text += lines + [""]

        # the rule holds on the new draw; the first set is reported and its faults still fail the run
        if failures["1.0"]:
            text.append(f"{set_name}: release 1.0 fails {' '.join(failures['1.0'])}, so its results cannot decide")
            verdict = False
        if failures["1.1"]:
            text.append(f"{set_name}: release 1.1 fails {' '.join(failures['1.1'])}")
            verdict = False
        if lost and set_name == NEW_SET:
            text.append(f"{set_name}: release 1.0 decodes and release 1.1 fails {' '.join(lost)}")
            verdict = False
        elif lost:
            text.append(f"{set_name} (no longer held out): release 1.1 loses {' '.join(lost)}")
    text.append("HELDOUT PASS" if verdict else "HELDOUT FAIL")
    Path(arguments.out).write_text("\n".join(text) + "\n")
    for line in text:
        print(line if line.startswith("HELDOUT") else f"heldout: {line}", flush=True)
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("expected", help="write one release's checks and figures for one set")
    command.add_argument("--release", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--set", required=True, choices=SETS)
    command.add_argument("--out", required=True)
    command.add_argument("--jobs", type=int, default=3)
    group = command.add_mutually_exclusive_group()
    group.add_argument("--same-as", help="committed set that every written file must equal")
    group.add_argument("--stimulus", help="committed set whose ADC stimulus the written one must equal")
    command = commands.add_parser("judge", help="run one release's RTL on its checks")
    command.add_argument("--release", required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--sets", nargs="+", default=list(SETS), choices=SETS)
    command.add_argument("--packets", nargs="+", help="run only these packets")
    command.add_argument("--jobs", type=int, default=3)
    command.add_argument("--period-ns", default="6.944")
    command = commands.add_parser("report", help="apply the rule and put both releases side by side")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "expected":
        expected(arguments)
        return 0
    if arguments.command == "judge":
        return judge(arguments)
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
