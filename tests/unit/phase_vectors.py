#!/usr/bin/env python3
"""Writes the amc_phase_stat unit vectors: phase histograms with the expected harmonics from
model/phase_stat.py. The PSK cases run synthetic symbols through model/cordic.py and model/hist.py."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model.cordic import cordic_bins  # noqa: E402
from model.hist import histograms  # noqa: E402
from model.phase_stat import phase_stat  # noqa: E402

SAMPLES = 2 * 64 * 256


def psk_hist(rng, order, offset=0, phase_step=0, snr_db=20.0, level=1400.0):
    """Phase histogram of one collection of PSK symbols; offset turns the carrier by that many units of
    2*pi/65536 per sample."""
    sigma = level / math.sqrt(2.0) * 10.0 ** (-snr_db / 20.0)
    i = []
    q = []
    for n in range(SAMPLES):
        angle = 2.0 * math.pi * (rng.randrange(order) / order + n * offset / 65536.0) + math.pi / order
        i.append(max(-2048, min(2047, int(round(level * math.cos(angle) + rng.gauss(0.0, sigma))))))
        q.append(max(-2048, min(2047, int(round(level * math.sin(angle) + rng.gauss(0.0, sigma))))))
    amp_bins, phase_bins = cordic_bins(i, q, 0x400, phase_step & 0xFFFF)
    return histograms(amp_bins, phase_bins)[1]


def cases(rng):
    yield "bpsk", psk_hist(rng, 2)
    yield "qpsk", psk_hist(rng, 4)
    yield "8psk", psk_hist(rng, 8)
    yield "qpsk_offset", psk_hist(rng, 4, offset=512)
    yield "8psk_offset", psk_hist(rng, 8, offset=512)
    yield "qpsk_offset_ramp", psk_hist(rng, 4, offset=512, phase_step=512)
    yield "8psk_offset_ramp", psk_hist(rng, 8, offset=512, phase_step=512)
    spike = [0] * 256
    spike[77] = SAMPLES
    yield "spike", spike
    yield "flat", [SAMPLES // 256] * 256
    yield "empty", [0] * 256
    weights = [rng.random() for _ in range(256)]
    yield "random", [int(SAMPLES * w / sum(weights)) for w in weights]
    yield "wide_words", [rng.randrange(1 << 32) for _ in range(256)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--fault", action="store_true", help="corrupt one expected harmonic")
    parser.add_argument("--seed", type=int, default=9)
    parser.add_argument("--table", action="store_true", help="print the harmonics of each case")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    for name, hist in cases(rng):
        result = phase_stat(hist)
        if args.table:
            print(f"{name:18s} {result['harm_2']:6d} {result['harm_4']:6d} {result['harm_8']:6d}")
        if args.fault and name == "qpsk":
            result["harm_4"] ^= 1
        lines.append(f"H {name} {result['harm_2']:08x} {result['harm_4']:08x} {result['harm_8']:08x}")
        lines += [f"{word:08x}" for word in hist]
    lines.append("E")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"phase vectors: {sum(1 for line in lines if line.startswith('H'))} histograms")


if __name__ == "__main__":
    main()
