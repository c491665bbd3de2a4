#!/usr/bin/env python3
# Held-out stimulus run

import argparse
import concurrent.futures
import csv
import re
import subprocess
import sys
from pathlib import Path

ARM_LIMIT = 1400
SLOT_LIMIT = 18
TIMEOUT_SECONDS = 900
MODULATIONS = {"DH": "GFSK", "2-": "pi/4-DQPSK", "3-": "8DPSK"}
CHECKED = re.compile(r"^bench: checked (\d+) symbols from 0 of the window, (\d+) wrong")


def modulation(packet_type):
    return MODULATIONS[packet_type[:2]]


def read_manifest(folder):
    path = folder / "packets.csv"
    if not path.is_file():
        raise SystemExit(f"heldout: FAIL no manifest {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise SystemExit(f"heldout: FAIL {path} lists no packet")
    return rows


def run_packet(bench, root, out, row, period_ns):
    """Run one packet and judge its log; returns (row, passed, arm, busy, reasons)."""
    log = out / f"{row['packet']}.log"
    command = [str(bench), "+verilator+quiet", f"+test=heldout/{row['packet']}", f"+period_ns={period_ns}"]
    reasons = []
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS)
        if result.returncode != 0:
            reasons.append(f"bench exited with {result.returncode}")
    except subprocess.TimeoutExpired:
        reasons.append(f"no end within {TIMEOUT_SECONDS} s")
    text = log.read_text(errors="replace").splitlines()

    # verdict lines of the bench, its own messages first
    messages = [line.strip() for line in text
                if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    reasons = messages + reasons
    bench_lines = [line for line in text if not line.startswith("- ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        reasons.append("last line is not BENCH PASS")

    # limits read over AHB
    arm = [int(value) for value in re.findall(r"^bench: +ARM_CYCLES reads (\d+)$", "\n".join(text), re.M)]
    busy = [int(value) for value in re.findall(r"^bench: SAMPLE_BUSY_MAX reads (\d+)$", "\n".join(text), re.M)]
    if len(arm) != 1:
        reasons.append(f"{len(arm)} ARM_CYCLES readings, expected 1")
    elif not 1 <= arm[0] <= ARM_LIMIT:
        reasons.append(f"ARM_CYCLES {arm[0]} outside 1 to {ARM_LIMIT}")
    if len(busy) != 1:
        reasons.append(f"{len(busy)} SAMPLE_BUSY_MAX readings, expected 1")
    elif not 1 <= busy[0] <= SLOT_LIMIT:
        reasons.append(f"SAMPLE_BUSY_MAX {busy[0]} outside 1 to {SLOT_LIMIT}")

    # a packet that the model decodes must have been held to every sent symbol
    if row["model_decodes"] == "yes":
        sent = int(row["sent_symbols"])
        checks = [match for match in map(CHECKED.match, text) if match and int(match.group(1)) == sent]
        if not checks:
            reasons.append(f"no check of the {sent} sent symbols in the log")
        elif any(int(match.group(2)) for match in checks):
            reasons.append("sent symbols decoded wrong")
    return row, not reasons, arm[0] if len(arm) == 1 else None, busy[0] if len(busy) == 1 else None, reasons


def describe(row):
    tones = int(row["interferers"])
    return (f"{row['type']:5} ch {int(row['channel']):2}, {tones} interferer{'s' if tones != 1 else ' '}, "
            f"{float(row['offset_khz']):+6.1f} kHz, {float(row['snr_db']):4.1f} dB")


def summary_table(title, key, results):
    lines = [f"{title:22} {'packets':>8} {'RTL pass':>9} {'model ok':>9} {'both ok':>8}"]
    groups = {}
    for row, passed, _, _, _ in results:
        groups.setdefault(key(row), []).append((row, passed))
    for name, members in groups.items():
        decoded = [passed for row, passed in members if row["model_decodes"] == "yes"]
        lines.append(f"{name:22} {len(members):8} {sum(passed for _, passed in members):9} "
                     f"{len(decoded):9} {sum(decoded):8}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--root", default=".", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", default="6.944")
    arguments = parser.parse_args()

    bench = arguments.bench.resolve()
    root = arguments.root.resolve()
    folder = root / "tests" / "cases" / "heldout"
    if not bench.is_file():
        raise SystemExit(f"heldout: FAIL no bench {bench}")
    rows = read_manifest(folder)

    # the folders and the manifest must name the same packets
    folders = sorted(path.name for path in folder.iterdir() if path.is_dir())
    listed = sorted(row["packet"] for row in rows)
    if folders != listed:
        raise SystemExit(f"heldout: FAIL folders {folders} differ from the manifest {listed}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # run the packets, reporting each as it ends
    print(f"heldout: {len(rows)} packets from {folder} on {arguments.jobs} processes", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_packet, bench, root, arguments.out, row, arguments.period_ns) for row in rows]
        for future in concurrent.futures.as_completed(futures):
            row, passed, arm, busy, reasons = future.result()
            results.append((row, passed, arm, busy, reasons))
            model = "model decodes" if row["model_decodes"] == "yes" else f"model {row['model_wrong']} wrong"
            print(f"heldout: [{len(results):2}/{len(rows)}] {row['packet']} {describe(row)}, {model}: "
                  f"{'PASS' if passed else 'FAIL'}, ARM_CYCLES {arm}, SAMPLE_BUSY_MAX {busy}", flush=True)
            for reason in reasons[:4]:
                print(f"heldout:     {reason}", flush=True)
    results.sort(key=lambda result: result[0]["packet"])

    # summary by modulation, interferer count and offset band
    report = []
    report += summary_table("modulation", lambda row: modulation(row["type"]), results)
    report += [""] + summary_table("interferers", lambda row: row["interferers"], results)
    report += [""] + summary_table("offset band (kHz)", lambda row: row["offset_band_khz"], results)
    arms = [arm for _, _, arm, _, _ in results if arm is not None]
    busies = [busy for _, _, _, busy, _ in results if busy is not None]
    report.append("")
    if arms:
        report.append(f"ARM_CYCLES min {min(arms)} max {max(arms)} over {len(arms)} windows")
    if busies:
        report.append(f"SAMPLE_BUSY_MAX min {min(busies)} max {max(busies)} over {len(busies)} windows")

    # packets that the model fails, and packets that fail the rule
    failed_model = [row for row, _, _, _, _ in results if row["model_decodes"] != "yes"]
    report.append(f"model fails {len(failed_model)} packets:")
    for row in failed_model:
        report.append(f"  {row['packet']} {describe(row)}: {row['model_wrong']} of {row['sent_symbols']} "
                      f"symbols wrong or missing")
    failures = [(row, reasons) for row, passed, _, _, reasons in results if not passed]
    report.append(f"RTL passes {len(results) - len(failures)} of {len(results)} packets")
    for row, reasons in failures:
        report.append(f"  FAIL {row['packet']} {describe(row)}: {reasons[0]}")

    (arguments.out / "summary.txt").write_text("\n".join(report) + "\n")
    for line in report:
        print(f"heldout: {line}")
    if failures:
        print("HELDOUT FAIL")
        return 1
    print("HELDOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
