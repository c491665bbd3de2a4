#!/usr/bin/env python3
# Fraction estimator tests

import argparse
import itertools
import sys
from pathlib import Path

import numpy as np


def load_model(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    global detector
    import detector


def differences_estimator(below, level, above, bin_index):
    """Faulty estimator for the scaling test: a table on the two level differences, clipped."""
    if bin_index in (0, detector.BINS - 1):
        return 0
    value = ((level - below) - (level - above)) // 4
    return max(detector.FRACTION_MIN, min(detector.FRACTION_MAX, value))


def narrow_range_table():
    """Faulty table for the tie test: the range -8/16 to +7/16 that cannot hold the tie."""
    table = dict(detector.FRACTION_TABLE)
    for key, value in table.items():
        table[key] = min(value, 7) if key[0] == 0 else value
    return table


def level_triples():
    """Peak windows of noiseless tones from 0 to one half bin, at several tone levels over a flat floor."""
    triples = []
    for floor in (40, 90):
        for height in (60, 100, 140):
            for step in range(0, 33):
                fraction = step / 64
                levels = [detector.kernel_level(fraction + offset) for offset in (1, 0, -1)]
                below, level, above = (max(floor, floor + height + round(value)) for value in levels)
                if level > below and level >= above:
                    triples.append((below, level, above))
                if level > above and level >= below:
                    triples.append((above, level, below))
    return triples


def scaled(value, floor, shift):
    """History after one revisit whose old history is flat at floor, as the detector averages it."""
    return floor + ((value - floor + (1 << (shift - 1))) >> shift)


def test_scaling(estimate):
    """E2: the history average scales the steps from the floor and must leave the fraction alone."""
    checked = 0
    failures = []
    for below, level, above in level_triples():
        floor = min(below, above)
        for shift in (1, 2, 3):
            # keep the steps multiples of the scale, so that the average scales them exactly
            unit = 1 << shift
            below_exact = floor + unit * ((below - floor) // unit)
            above_exact = floor + unit * ((above - floor) // unit)
            level_exact = floor + unit * ((level - floor) // unit)
            if not (level_exact > below_exact and level_exact >= above_exact):
                continue
            original = estimate(below_exact, level_exact, above_exact, 10)
            averaged = estimate(scaled(below_exact, floor, shift), scaled(level_exact, floor, shift),
                                scaled(above_exact, floor, shift), 10)
            checked += 1
            if original != averaged:
                failures.append((below_exact, level_exact, above_exact, shift, original, averaged))
    print(f"estimator_test: scaling: {checked} windows checked, {len(failures)} changed by the average")
    for failure in failures[:5]:
        print("estimator_test: scaling: levels {} {} {} shift {}: fraction {} before, {} after".format(*failure))
    return checked > 0 and not failures


def test_tie():
    """E3: two equal top bins give the lower one with a fraction of +8/16."""
    failures = []
    checked = 0
    for rise, level in itertools.product((1, 5, 20, 60, 120), (130, 200, 255)):
        fraction = detector.estimate_fraction(level - rise, level, level, 12)
        checked += 1
        if fraction != detector.FRACTION_MAX:
            failures.append(("estimate", rise, level, fraction))

    # the same tie through the peak pick, on a history with two equal bins
    model = detector.Detector()
    history = np.full(detector.BINS, 60, dtype=np.int64)
    history[11:15] = (110, 180, 180, 120)
    peaks, fractions, _, _ = model.pick_peaks(history, 10, 0, history)
    checked += 1
    if peaks[:1] != [12] or fractions[:1] != [detector.FRACTION_MAX]:
        failures.append(("peak pick", peaks, fractions))
    print(f"estimator_test: tie: {checked} ties checked, {len(failures)} not held at +{detector.FRACTION_MAX}/16")
    for failure in failures[:5]:
        print(f"estimator_test: tie: {failure}")
    return not failures


def test_edges():
    """A peak on bin 0 or 31 has one neighbour and starts on its centre."""
    model = detector.Detector()
    history = np.full(detector.BINS, 60, dtype=np.int64)
    history[0:2] = (200, 150)
    history[30:32] = (140, 190)
    peaks, fractions, _, _ = model.pick_peaks(history, 10, 0, history)
    held = sorted(zip(peaks, fractions)) == [(0, 0), (31, 0)]
    print(f"estimator_test: edges: peaks {peaks} fractions {fractions}, {'held' if held else 'NOT held'} at 0")
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="model folder, for example model or build/fine_start/model")
    parser.add_argument("--fault", choices=("differences", "narrow_range"),
                        help="run the tests on a faulty estimator, which must fail")
    arguments = parser.parse_args()
    load_model(arguments.model)

    estimate = detector.estimate_fraction
    if arguments.fault == "differences":
        estimate = differences_estimator
        detector.estimate_fraction = differences_estimator
    elif arguments.fault == "narrow_range":
        detector.FRACTION_TABLE = narrow_range_table()
    print(f"estimator_test: model {arguments.model}, {detector.QUOTIENT_BITS} quotient bits"
          + (f", fault {arguments.fault}" if arguments.fault else ""))

    results = {"scaling": test_scaling(estimate), "tie": test_tie(), "edges": test_edges()}
    for name, passed in results.items():
        print(f"estimator_test: {name} {'PASS' if passed else 'FAIL'}")
    if all(results.values()):
        print("ESTIMATOR PASS")
        return 0
    print("ESTIMATOR FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
