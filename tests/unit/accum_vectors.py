#!/usr/bin/env python3
"""Writes the amc_accum unit vectors: FFT output frames in bit-reversed order, with the expected
spectra and saturation flag from model/accum.py after each collection."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model.accum import FRAMES_PER_KIND, POINTS, accumulate  # noqa: E402


def bit_reverse(value, bits=8):
    return int(f"{value:0{bits}b}"[::-1], 2)


def random_frame(rng, kind, spread):
    re = [rng.randint(-spread, spread - 1) for _ in range(POINTS)]
    im = [rng.randint(-spread, spread - 1) for _ in range(POINTS)]
    return kind, re, im


def collection(frames):
    lines = ["B"]
    for kind, re, im in frames:
        lines.append(f"F {kind}")
        for n in range(POINTS):
            k = bit_reverse(n)
            lines.append(f"{k:02x} {re[k] & 0xFFFF:04x} {im[k] & 0xFFFF:04x}")
    return lines


def expected(frames, port):
    power, env, saturated = accumulate(frames)
    lines = [f"R {port} {int(saturated)}"]
    lines += [f"{p:08x} {e:08x}" for p, e in zip(power, env)]
    return lines


def build(rng):
    lines = []

    # Random spectra over a whole collection, power frames first
    frames = []
    for _ in range(FRAMES_PER_KIND):
        frames.append(random_frame(rng, 0, 32768))
        frames.append(random_frame(rng, 1, rng.choice((256, 4096, 32768))))
    lines += collection(frames) + expected(frames, 0)

    # Second collection over the old contents, one extra power frame that must be ignored
    frames = []
    for _ in range(FRAMES_PER_KIND):
        frames.append(random_frame(rng, 0, 1024))
        frames.append(random_frame(rng, 1, 64))
    frames.append(random_frame(rng, 0, 32768))
    lines += collection(frames) + expected(frames, 1)

    # Full scale in every bin, the largest sum the words can reach
    full = [-32768] * POINTS
    frames = [(kind, full, full) for _ in range(FRAMES_PER_KIND) for kind in (0, 1)]
    lines += collection(frames) + expected(frames, 0)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--fault", action="store_true", help="corrupt one expected word")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    lines = build(random.Random(args.seed))
    if args.fault:
        victim = lines.index(next(line for line in lines if line.startswith("R"))) + 17
        power, env = lines[victim].split()
        lines[victim] = f"{power} {int(env, 16) ^ 0x100:08x}"
    lines.append("E")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"accum vectors: {sum(1 for line in lines if line.startswith('F'))} frames")


if __name__ == "__main__":
    main()
