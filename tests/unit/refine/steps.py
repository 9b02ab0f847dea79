#!/usr/bin/env python3
"""Check script: the refine model's Newton steps against the floating-point step on the same phases.

Run from the repository root as python3 tests/unit/refine/steps.py, or with
--amplitudes A [A ...] for other input levels.
"""

import sys

import numpy as np

from channels import common, estimates, quantized_step, UNITS

import refine

TRIALS = 50
AMPLITUDES = (2000, 12000)
OFFSETS = (1 / 64, 0.5)
SNR_DB = 30
STEP_UNITS = 8
STEP_SHARE = 0.01
CHECKED = (400, 816)


def steps(samples, start_bins, table):
    """Pairs of model step and floating-point step over six iterations."""
    count = len(samples)
    tapered = [common.apply_taper(s, common.taper(count, k)) for k, s in enumerate(samples)]
    delay = int(round(start_bins * UNITS)) & refine.DELAY_MASK
    pairs = []
    for _ in range(6):
        step = refine.newton_step(tapered, table, delay)
        if step is None:
            break
        pairs.append((step, quantized_step(samples, delay)))
        delay = (delay + step) & refine.DELAY_MASK
    return pairs


def main():
    amplitudes = AMPLITUDES
    if len(sys.argv) > 2 and sys.argv[1] == "--amplitudes":
        amplitudes = tuple(float(value) for value in sys.argv[2:])
    elif len(sys.argv) > 1:
        print("usage: steps.py [--amplitudes A [A ...]]")
        return 2
    table = common.trig_table()
    rng = np.random.default_rng(48)
    misses = 0
    print("%-4s %6s %8s %8s %10s" % ("N", "steps", "beyond", "step", "float"))
    for count in (48, 400, 816):
        pairs = []
        for amplitude in amplitudes:
            for offset in OFFSETS:
                for _ in range(TRIALS):
                    truth = float(rng.uniform(-400, 400))
                    start = truth + offset * rng.choice([-1, 1])
                    samples = estimates(count, [(truth, 1.0)], amplitude, SNR_DB, rng)
                    pairs += steps(samples, start, table)
        # steps more than 1 % off, and the largest of their differences (beyond)
        outside = [(abs(step - reference), step, reference) for step, reference in pairs
                   if abs(step - reference) > STEP_SHARE * abs(reference)]
        units, step, reference = max(outside, default=(0.0, 0, 0.0))
        print("%-4d %6d %8.1f %8d %10.1f" % (count, len(pairs), units, step, reference))
        if count in CHECKED and units > STEP_UNITS:
            print("    MISS: a step more than %d units and %.0f%% from floating point" % (
                STEP_UNITS, 100 * STEP_SHARE))
            misses += 1
    print("step check: %d lengths missed" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
