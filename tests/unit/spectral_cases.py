#!/usr/bin/env python3
"""Writes the amc_spectral unit vectors: case count, then per case 256 power words and the 5 model results."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import signals  # noqa: E402
from model.spectral import spectral  # noqa: E402

POINTS = 256
FRAMES = 64
MASK32 = (1 << 32) - 1


def signed_bins():
    index = np.arange(POINTS)
    return np.where(index >= POINTS // 2, index - POINTS, index)


def raised_cosine(rate, rolloff, offset, peak):
    """Raised-cosine power spectrum in natural bin order, with its centre at `offset` bins."""
    distance = np.abs(signed_bins() - offset).astype(float)
    inner = rate * (1 - rolloff) / 2
    outer = rate * (1 + rolloff) / 2
    shape = np.where(distance <= inner, 1.0, 0.0)
    if rolloff > 0:
        edge = (distance > inner) & (distance <= outer)
        shape[edge] = 0.5 * (1 + np.cos(np.pi * (distance[edge] - inner) / (rolloff * rate)))
    return [min(MASK32, int(peak * value)) for value in shape]


def averaged_spectrum(i, q, envelope=False, scale=16.0):
    """64-frame sum of |X|^2 >> 6 for a Hann-windowed 256-point FFT, as the accumulator would build it."""
    samples = (np.asarray(i) + 1j * np.asarray(q)).astype(complex)
    if envelope:
        samples = (np.abs(samples) ** 4) / 2.0 ** 32
    window = np.hanning(POINTS)
    total = np.zeros(POINTS, dtype=np.int64)
    for frame in range(FRAMES):
        start = (frame * POINTS) % (len(samples) - POINTS + 1)
        spectrum = np.fft.fft(samples[start:start + POINTS] * window) / scale
        power = np.floor(np.abs(spectrum) ** 2).astype(np.int64) >> 6
        total = np.minimum(total + power, MASK32)
    return [int(word) for word in total]


def cases():
    yield raised_cosine(32, 0.35, 0, 1_000_000)
    for rate, rolloff, offset in [(8, 0.2, 0), (16, 0.35, 5), (32, 0.35, -20), (64, 0.25, 12),
                                  (100, 0.5, 0), (48, 0.35, -70), (24, 0.35, 100), (40, 0.2, -120)]:
        yield raised_cosine(rate, rolloff, offset, 3_000_000)

    # DC spike, single bins at both ends, empty, saturated, flat
    yield [5_000_000 if k == 0 else 0 for k in range(POINTS)]
    yield [7 if k == 128 else 0 for k in range(POINTS)]
    yield [1 if k == 127 else 0 for k in range(POINTS)]
    yield [0] * POINTS
    yield [MASK32] * POINTS
    yield [1000] * POINTS
    yield [MASK32 if k in (250, 251, 252) else 0 for k in range(POINTS)]

    # Band over a noise floor, and measured spectra of modulated signals
    rng = np.random.default_rng(7)
    floor = rng.integers(0, 2000, POINTS)
    yield [int(a + b) for a, b in zip(floor, raised_cosine(20, 0.35, -8, 200_000))]
    for kind, rate, rolloff, offset in [("qpsk", 32, 0.35, 0), ("8psk", 16, 0.25, -10),
                                        ("16apsk", 64, 0.2, 8)]:
        i, q = signals.modulated(kind, rate, rolloff, offset_bins=offset, snr_db=20)
        yield averaged_spectrum(i, q)

    # Random bands, including bands that run off either end of the axis
    rng = np.random.default_rng(21)
    for _ in range(40):
        rate = int(rng.integers(2, 200))
        band = raised_cosine(rate, float(rng.uniform(0.05, 1.0)), int(rng.integers(-140, 140)),
                             float(10 ** rng.uniform(1, 10)))
        yield [int(word + noise) & MASK32 for word, noise in zip(band, rng.integers(0, 50, POINTS))]

    # Random words
    for seed in range(4):
        words = np.random.default_rng(100 + seed).integers(0, 1 << 32, POINTS, dtype=np.uint64)
        yield [int(word) for word in words]


def main():
    records = []
    for power in cases():
        result = spectral(power)
        records.append(list(power) + [result[name] for name in
                                      ("total_power", "centre", "bandwidth", "width_3db", "rolloff")])
    with open(sys.argv[1], "w") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word & MASK32:08x}\n")


if __name__ == "__main__":
    main()
