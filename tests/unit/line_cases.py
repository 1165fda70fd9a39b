#!/usr/bin/env python3
"""Writes the amc_line_search unit vectors: per case 256 envelope words, bandwidth, guard, -3 dB width
and the 2 model results."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import signals  # noqa: E402
from model.accum import FRAMES_PER_KIND, KIND_ENVELOPE, KIND_POWER, accumulate  # noqa: E402
from model.fft import fft_frame  # noqa: E402
from model.line_search import FOLD_WIDTH, line_search  # noqa: E402
from model.spectral import spectral  # noqa: E402
from model.window import window_frame  # noqa: E402

POINTS = 256
MASK32 = (1 << 32) - 1
ENV_SHIFT = 32


def measured_spectra(kind, rate, rolloff, offset=0, snr_db=None, seed=1):
    """Power and envelope spectra of one collection through the window, FFT and accumulator models.

    Frames alternate, power first, 64 of each kind, as in a classification.
    """
    length = 2 * FRAMES_PER_KIND * POINTS
    i, q = signals.modulated(kind, rate, rolloff, offset_bins=offset, snr_db=snr_db, length=length, seed=seed)
    frames = []
    for frame in range(2 * FRAMES_PER_KIND):
        kind_of_frame = KIND_POWER if frame % 2 == 0 else KIND_ENVELOPE
        samples = slice(frame * POINTS, (frame + 1) * POINTS)
        re, im, _ = window_frame([int(v) for v in i[samples]], [int(v) for v in q[samples]], kind_of_frame,
                                 ENV_SHIFT)
        out_re, out_im = fft_frame(re, im)
        frames.append((kind_of_frame, out_re, out_im))
    power, env, _ = accumulate(frames)
    return power, env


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
        yield envelope_lines(rate, 40_000_000, 3_000_000, 4_000_000_000, rate), bandwidth, guard, rate

    # Measured spectra at several rates, roll-offs and carrier offsets, bandwidth and -3 dB width from the
    # power spectrum, the last three above half the sample rate
    for kind, rate, rolloff, offset, snr_db in [("qpsk", 32, 0.35, 0, 25), ("qpsk", 32, 0.35, 17, 25),
                                                ("8psk", 16, 0.5, -6, 25), ("qpsk", 64, 0.2, 0, 25),
                                                ("16apsk", 32, 0.25, 6, None), ("bpsk", 24, 0.5, 0, 15),
                                                ("8psk", 48, 0.35, -17, 15), ("qpsk", 8, 0.5, 6, 10),
                                                ("16apsk", 64, 0.35, -6, 10), ("bpsk", 32, 0.35, 17, None),
                                                ("qpsk", 160, 0.35, 0, 25), ("8psk", 176, 0.35, 6, 15),
                                                ("qpsk", 160, 0.2, 0, 25)]:
        power, env = measured_spectra(kind, rate, rolloff, offset, snr_db)
        band = spectral(power)
        yield env, band["bandwidth"], 2, band["width_3db"]

    # Folding at the -3 dB width: at the threshold, one above, the largest width, a full word, and a line
    # on bin 0 that folds to the whole FFT length
    folding = envelope_lines(96, 40_000_000, 3_000_000, 4_000_000_000, 96)
    yield folding, 200, 2, FOLD_WIDTH
    yield folding, 200, 2, FOLD_WIDTH + 1
    yield folding, 200, 2, 256
    yield folding, 200, 2, MASK32
    dc = [1000] * POINTS
    dc[0] = 9000
    yield dc, 20, 0, 130

    # Line at the top of the half and on the guard, reads that wrap below address 0
    top = [1000] * POINTS
    top[127] = 50_000
    yield top, 1_000_000, 2
    yield top, 127, 127
    low = envelope_lines(3, 40_000_000, 3_000_000, 4_000_000_000, 3)
    yield low, 20, 0
    yield low, 20, 1
    yield low, 20, 3

    # Strength saturation, side bins of zero, the widest excess and quotient
    lone = [0] * POINTS
    lone[40] = 9
    yield lone, 100, 2
    edge = [0] * POINTS
    edge[60] = 128 * 7
    edge[58] = 7
    yield edge, 100, 2
    edge = list(edge)
    edge[60] -= 1
    yield edge, 100, 2
    wide = [0] * POINTS
    wide[70] = MASK32
    yield wide, 100, 2
    wide = list(wide)
    wide[68] = MASK32
    yield wide, 100, 2

    # Candidate threshold exactly met and just missed, equal excesses
    threshold = [100] * POINTS
    threshold[50] = 150
    yield threshold, 100, 2
    threshold = list(threshold)
    threshold[50] = 149
    yield threshold, 100, 2
    equal = [100] * POINTS
    equal[30] = equal[80] = 400
    yield equal, 100, 2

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

    # Random words, bandwidths and widths
    rng = np.random.default_rng(11)
    for _ in range(6):
        words = [int(word) for word in rng.integers(0, 1 << 32, POINTS, dtype=np.uint64)]
        yield words, int(rng.integers(0, 300)), int(rng.integers(0, 40)), int(rng.integers(0, 260))


def main():
    records = []
    for env, bandwidth, guard, *rest in cases():
        width = rest[0] if rest else 0
        result = line_search(env, bandwidth, guard, width)
        records.append(list(env) + [bandwidth, guard, width, result["rate_bin"], result["line_strength"]])
    with open(sys.argv[1], "w") as handle:
        handle.write(f"{len(records):08x}\n")
        for record in records:
            for word in record:
                handle.write(f"{word & MASK32:08x}\n")


if __name__ == "__main__":
    main()
