#!/usr/bin/env python3
"""Writes the amc_ring_fit unit vectors: per case 256 counts, iterations, rings and the 5 model results."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import signals  # noqa: E402
from model.ring_fit import ring_fit  # noqa: E402

BINS = 256
SAMPLES = 32768
MASK32 = (1 << 32) - 1


def histogram(amplitudes):
    bins = np.clip(np.floor(amplitudes), 0, BINS - 1).astype(np.int64)
    return [int(count) for count in np.bincount(bins, minlength=BINS)]


def rings_histogram(radii, sigma, seed):
    """SAMPLES amplitudes spread equally over rings of the given radii with Gaussian noise in I and Q."""
    rng = np.random.default_rng(seed)
    ring = np.asarray(radii)[rng.integers(0, len(radii), SAMPLES)]
    phase = rng.uniform(0, 2 * np.pi, SAMPLES)
    points = ring * np.exp(1j * phase) + sigma * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
    return histogram(np.abs(points))


def cases():
    yield rings_histogram([60, 171], 3.0, 1), 8, 2

    # One to four rings at several noise levels and iteration counts
    yield rings_histogram([120], 4.0, 2), 8, 1
    yield rings_histogram([60, 171], 6.0, 3), 4, 2
    yield rings_histogram([40, 100, 150], 3.0, 4), 8, 3
    yield rings_histogram([30, 80, 130, 200], 2.5, 5), 8, 4
    yield rings_histogram([30, 80, 130, 200], 8.0, 6), 3, 4
    yield rings_histogram([25, 70], 2.0, 7), 1, 4

    # Measured 16APSK at two signal-to-noise ratios
    for snr in (20, 12):
        i, q = signals.modulated("16apsk", 32, 0.35, snr_db=snr, length=SAMPLES)
        yield histogram(np.abs(np.asarray(i) + 1j * np.asarray(q)) / 8.0), 8, 2

    # Noise only, which never settles and must still end
    rng = np.random.default_rng(9)
    yield histogram(np.abs(30 * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES)))), 8, 4
    yield histogram(np.abs(30 * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES)))), 8, 1

    # Empty, a tone in one bin, the end bins, clamped configuration
    yield [0] * BINS, 8, 4
    yield [SAMPLES if b == 77 else 0 for b in range(BINS)], 8, 3
    yield [SAMPLES if b == 0 else 0 for b in range(BINS)], 2, 2
    yield [1 if b in (0, 255) else 0 for b in range(BINS)], 8, 4
    yield [SAMPLES if b == 255 else 0 for b in range(BINS)], 5, 4
    ring_pair = rings_histogram([50, 150], 3.0, 10)
    for iterations, rings in [(0, 0), (15, 7), (9, 5), (1, 1), (2, 4)]:
        yield ring_pair, iterations, rings

    # Random ring sets
    rng = np.random.default_rng(400)
    for seed in range(12):
        count = int(rng.integers(1, 5))
        radii = sorted(rng.uniform(5, 240, count))
        yield (rings_histogram(radii, float(rng.uniform(0.5, 10)), 500 + seed), int(rng.integers(1, 9)),
               int(rng.integers(1, 5)))

    # Random counts, including words above 16 bits
    for seed in range(3):
        rng = np.random.default_rng(200 + seed)
        yield [int(count) for count in rng.integers(0, 200, BINS)], int(rng.integers(0, 16)), int(rng.integers(0, 8))
    rng = np.random.default_rng(300)
    yield [int(count) for count in rng.integers(0, 1 << 32, BINS, dtype=np.uint64)], 8, 4


def main():
    records = []
    for counts, iterations, rings in cases():
        result = ring_fit(counts, iterations, rings)
        records.append(list(counts) + [iterations, rings] +
                       [result[name] for name in ("radii", "ratio_1", "ratio_2", "ratio_3", "spread")])
    with open(sys.argv[1], "w") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word & MASK32:08x}\n")


if __name__ == "__main__":
    main()
