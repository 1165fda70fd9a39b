#!/usr/bin/env python3
"""Writes the amc_line_search unit vectors: per case 256 envelope words, bandwidth, guard and the 2 model results."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import signals  # noqa: E402
from model.line_search import line_search  # noqa: E402
from model.spectral import spectral  # noqa: E402
from spectral_cases import averaged_spectrum  # noqa: E402

POINTS = 256
MASK32 = (1 << 32) - 1


def envelope_lines(rate, line, floor, dc, seed):
    """Symmetric envelope spectrum: a DC term, a decaying floor with ripple and lines at +-rate."""
    rng = np.random.default_rng(seed)
    index = np.arange(POINTS)
    distance = np.minimum(index, POINTS - index)
    words = floor * np.exp(-distance / 40.0) * (1 + 0.3 * rng.random(POINTS))
    words[0] = dc
    words[rate] += line
    words[POINTS - rate] += line
    return [min(MASK32, int(word)) for word in words]


def cases():
    # Rate line inside the occupied bandwidth, several rates and roll-offs
    for rate, bandwidth, guard in [(32, 43, 2), (32, 39, 2), (8, 10, 2), (16, 20, 3), (48, 60, 2),
                                   (64, 77, 4), (100, 127, 2), (120, 160, 2), (5, 6, 0)]:
        yield envelope_lines(rate, 40_000_000, 3_000_000, 4_000_000_000, rate), bandwidth, guard

    # Measured envelope spectra of modulated signals, bandwidth from the power spectrum
    for kind, rate, rolloff, offset in [("qpsk", 32, 0.35, 0), ("qpsk", 32, 0.35, 17), ("8psk", 16, 0.25, -6),
                                        ("qpsk", 64, 0.2, 0), ("16apsk", 32, 0.35, 3)]:
        i, q = signals.modulated(kind, rate, rolloff, offset_bins=offset, snr_db=25)
        bandwidth = spectral(averaged_spectrum(i, q))["bandwidth"]
        yield averaged_spectrum(i, q, envelope=True), bandwidth, 2

    # Empty range, guard at the limit, ties, zero and saturated words
    flat = envelope_lines(20, 0, 1_000_000, 9_000_000, 1)
    yield flat, 1, 2
    yield flat, 0, 0
    yield flat, 2, 2
    yield flat, 1_000_000, 127
    yield flat, 1_000_000, 128
    yield flat, 1_000_000, 255
    yield [5] * POINTS, 50, 2
    yield [0] * POINTS, 100, 2
    yield [MASK32] * POINTS, 1_000_000, 0
    tied = [0] * POINTS
    tied[30] = tied[31] = tied[90] = 77
    yield tied, 100, 2

    # Random words and bandwidths
    rng = np.random.default_rng(11)
    for _ in range(6):
        words = [int(word) for word in rng.integers(0, 1 << 32, POINTS, dtype=np.uint64)]
        yield words, int(rng.integers(0, 300)), int(rng.integers(0, 40))


def main():
    records = []
    for env, bandwidth, guard in cases():
        result = line_search(env, bandwidth, guard)
        records.append(list(env) + [bandwidth, guard, result["rate_bin"], result["line_strength"]])
    with open(sys.argv[1], "w") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word & MASK32:08x}\n")


if __name__ == "__main__":
    main()
